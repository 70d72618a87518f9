# Register keep for synthesis

# Mark every flip-flop of the RTL as kept. Without it opt_merge folds registers
# whose next state is equal into one flop, which can then carry one register's
# instance name and another's net name, so the RTL comparison cannot pair them.
# Constant flops are still removed, but unread ones are now kept.
set flop_types {t:$dff t:$dffe t:$adff t:$adffe t:$aldff t:$aldffe t:$sdff t:$sdffe t:$sdffce t:$dffsr t:$dffsre}
setattr -set keep 1 {*}$flop_types

# Keep every state machine in its RTL encoding. Re-encoded, a state register
# has no flop of the same meaning for the RTL comparison to pair it with.
setattr -set fsm_encoding {"none"} w:*

# Report the count
set kept [tee -q -s result.string select -list {*}$flop_types]
puts "keep_registers: [llength [split [string trim $kept] \n]] flip-flops kept"
