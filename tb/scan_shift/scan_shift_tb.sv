// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 21;
  localparam int APB_CHAIN = 20;
  localparam int DEPTH = 16384;

  logic core_clk;
  logic apb_clk;
  logic [APB_CHAIN-1:0] core_scan_in;
  logic apb_scan_in;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [DEPTH];
  logic [CHAINS-1:0] captured [DEPTH];
  int cycles;
  int core_done;
  int apb_done;

  assign scan_in = {apb_scan_in, core_scan_in};

  // Shift mode with resets released
  scan_shift_dut u_dut (
    .core_clk  (core_clk),
    .apb_clk   (apb_clk),
    .core_rst_n(1'b1),
    .apb_rst_n (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Build each chain's stream: a walking one, a walking zero, then runs of
  // pseudo-random length. Runs rather than random bits keep the logic behind
  // the flops quiet, which makes the simulation several times faster.
  initial begin
    logic [31:0] lfsr;
    logic [CHAINS-1:0] driven;
    logic level;
    int run;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 4096;
    end
    if (!$value$plusargs("chains=%h", driven)) begin
      driven = '1;
    end
    if (cycles > DEPTH) begin
      $fatal(1, "scan_shift: at most %0d cycles", DEPTH);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'h1234_5677 + 32'h9e37_79b9 * chain;
      level = 1'b0;
      run = 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (!driven[chain]) begin
          pattern[cycle][chain] = 1'b0;
        end else if (cycle < 32) begin
          pattern[cycle][chain] = (cycle == chain % 32);
        end else if (cycle < 64) begin
          pattern[cycle][chain] = (cycle != 32 + chain % 32);
        end else begin
          if (run == 0) begin
            for (int step = 0; step < 5; step++) begin
              lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            end
            run = 1 + lfsr[4:0];
            level = !level;
          end
          pattern[cycle][chain] = level;
          run = run - 1;
        end
      end
    end
  end

  // Shift the core chains, sampling each scan_out just before the rising edge
  initial begin
    core_clk = 1'b0;
    core_scan_in = '0;
    core_done = 0;
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #10;
      for (int chain = 0; chain < APB_CHAIN; chain++) begin
        captured[cycle][chain] = scan_out[chain];
        core_scan_in[chain] = pattern[cycle][chain];
      end
      #10;
      core_clk = 1'b1;
      #20;
      core_clk = 1'b0;
    end
    core_done = 1;
  end

  // Shift the APB chain on its own clock, out of phase with the core clock
  initial begin
    apb_clk = 1'b0;
    apb_scan_in = 1'b0;
    apb_done = 0;
    #7;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #12;
      captured[cycle][APB_CHAIN] = scan_out[APB_CHAIN];
      apb_scan_in = pattern[cycle][APB_CHAIN];
      #13;
      apb_clk = 1'b1;
      #25;
      apb_clk = 1'b0;
    end
    apb_done = 1;
  end

  // Write both streams of every chain for the checker
  initial begin
    string path;
    int file;
    if (!$value$plusargs("streams=%s", path)) begin
      path = "scan_shift_streams.txt";
    end
    wait (core_done == 1 && apb_done == 1);
    file = $fopen(path, "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(file, "chain %0d in ", chain);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        $fwrite(file, "%b", pattern[cycle][chain]);
      end
      $fwrite(file, "\nchain %0d out ", chain);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        $fwrite(file, "%b", captured[cycle][chain]);
      end
      $fwrite(file, "\n");
    end
    $fclose(file);
    $display("scan_shift: shifted %0d cycles on each clock, streams in %s", cycles, path);
    $finish;
  end

endmodule
