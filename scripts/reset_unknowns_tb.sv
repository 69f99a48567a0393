// Control outputs after reset, in four states from an unknown start
`timescale 1ns / 1ps

// Every register starts unknown and every input is unknown until reset
// begins. Data inputs stay unknown whenever their valid is low, so that any
// control output that depends on unqualified data shows it.
module reset_unknowns_top_tb;
  // Design under test, its tile count and the engine's path, from the check
  `include "design.svh"
  localparam int RUN_CYCLES = 3000;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'bx;
  logic [NUM_TILES*128-1:0] op_data = 'x;
  logic [NUM_TILES-1:0]     op_valid = 'x;
  wire  [NUM_TILES-1:0]     op_ready;
  logic [63:0]              cmd_data = 'x;
  logic                     cmd_valid = 1'bx;
  wire                      cmd_ready;
  wire  [127:0]             res_data;
  wire                      res_valid;
  logic                     res_ready = 1'bx;
  wire  [15:0]              res_block;
  wire  [1:0]               res_row;
  wire  [7:0]               res_job;
  wire                      res_last;
  wire                      busy;
  wire                      cmd_error;
  logic                     scan_en = 1'bx;
  logic [9:0]               scan_in = 'x;
  wire  [9:0]               scan_out;

  `RESET_DESIGN dut (.*);

  always #5 clk = ~clk;

  // Control outputs of the top and of every tile
  wire [NUM_TILES-1:0] tile_op_ready;
  wire [NUM_TILES-1:0] tile_acc_valid;
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_probe
    assign tile_op_ready[t] = `RESET_ENGINE.g_tile[t].u_tile.op_ready;
    assign tile_acc_valid[t] = `RESET_ENGINE.g_tile[t].u_tile.acc_valid;
  end

  localparam int CONTROLS = 4 + 3 * NUM_TILES;
  string name [CONTROLS];
  logic  value [CONTROLS];
  int    unknown [CONTROLS];
  int    first [CONTROLS];

  always_comb begin
    value[0] = cmd_ready;
    value[1] = res_valid;
    value[2] = busy;
    value[3] = cmd_error;
    for (int t = 0; t < NUM_TILES; t++) begin
      value[4 + t] = op_ready[t];
      value[4 + NUM_TILES + t] = tile_op_ready[t];
      value[4 + 2 * NUM_TILES + t] = tile_acc_valid[t];
    end
  end

  // Command packets: mostly legal jobs and configurations, a few bad ones
  function automatic logic [63:0] packet();
    int unsigned pick = $urandom_range(0, 9);
    logic [63:0] data = '0;
    if (pick < 6) begin
      data[63:60] = 4'd2;
      data[15:0] = 16'($urandom_range(1, 6));
      data[29:16] = 14'($urandom_range(1, 3));
      data[39:32] = 8'($urandom);
    end else if (pick < 8) begin
      data[63:60] = 4'd1;
      data[4:0] = 5'($urandom_range(1, NUM_TILES));
    end else if (pick < 9) begin
      data[63:60] = 4'd0;
    end else begin
      data = {4'($urandom_range(3, 15)), 60'($urandom)};
    end
    return data;
  endfunction

  int reset_cycles;
  int pre_cycles;
  int known_from;
  int commands;
  int operands;
  int results;

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      first[i] = -1;
    end
    name[0] = "cmd_ready";
    name[1] = "res_valid";
    name[2] = "busy";
    name[3] = "cmd_error";
    for (int t = 0; t < NUM_TILES; t++) begin
      name[4 + t] = $sformatf("op_ready[%0d]", t);
      name[4 + NUM_TILES + t] = $sformatf("%sg_tile[%0d].u_tile.op_ready", ENGINE_PREFIX, t);
      name[4 + 2 * NUM_TILES + t] = $sformatf("%sg_tile[%0d].u_tile.acc_valid", ENGINE_PREFIX, t);
    end
    pre_cycles = $urandom_range(2, 6);
    reset_cycles = $urandom_range(8, 16);
    known_from = -1;

    // Unknown inputs before reset
    repeat (pre_cycles) @(negedge clk);

    // Reset at its minimum length or longer, with traffic offered throughout
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle < reset_cycles + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == reset_cycles) begin
        rst_n = 1'b1;
      end
      if (cycle >= reset_cycles) begin
        for (int i = 0; i < CONTROLS; i++) begin
          if ($isunknown(value[i])) begin
            unknown[i]++;
            if (first[i] < 0) begin
              first[i] = cycle - reset_cycles;
            end
          end
        end
      end else if (known_from < 0 && !$isunknown(value.xor())) begin
        known_from = cycle;
      end
      if (cycle >= reset_cycles) begin
        commands += int'(cmd_valid === 1'b1 && cmd_ready === 1'b1);
        operands += $countones(op_valid & op_ready);
        results += int'(res_valid === 1'b1 && res_ready === 1'b1);
      end
      if (!cmd_valid || cmd_ready) begin
        cmd_valid = 1'($urandom_range(0, 3) == 0);
        cmd_data = cmd_valid ? packet() : 'x;
      end
      for (int t = 0; t < NUM_TILES; t++) begin
        if (!op_valid[t] || op_ready[t]) begin
          op_valid[t] = 1'($urandom_range(0, 3) != 0);
          op_data[t*128 +: 128] = op_valid[t] ? {4{$urandom}} : 'x;
        end
      end
      res_ready = 1'($urandom_range(0, 4) != 0);
    end

    $display("reset of %0d cycles after %0d unknown cycles; all controls known from reset cycle %0d",
             reset_cycles, pre_cycles, known_from);
    $display("transfers: %0d commands, %0d operand beats, %0d result beats", commands, operands, results);
    for (int i = 0; i < CONTROLS; i++) begin
      $display("control %s unknown %0d first %0d", name[i], unknown[i], first[i]);
    end
    $display("reset check done");
    $finish;
  end
endmodule

module reset_unknowns_tile_tb;
  localparam int RUN_CYCLES = 2000;

  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         scan_en = 1'bx;
  logic [1:0]   scan_in = 'x;
  wire  [1:0]   scan_out;
  logic [127:0] op_data = 'x;
  logic         op_valid = 1'bx;
  wire          op_ready;
  wire  [63:0]  acc_data;
  wire          acc_valid;
  logic         acc_ready = 1'bx;
  logic         job_valid = 1'bx;
  logic [12:0]  job_offset = 'x;
  logic [29:0]  job_count = 'x;
  logic [13:0]  job_groups = 'x;
  logic         job_parity = 1'bx;

  mme_tile dut (.*);

  always #5 clk = ~clk;

  int reset_cycles;
  int pre_cycles;
  int known_from;
  int unknown_ready;
  int unknown_valid;
  int first_ready;
  int first_valid;
  int jobs;
  int operands;
  int results;

  initial begin
    pre_cycles = $urandom_range(2, 6);
    reset_cycles = $urandom_range(8, 16);
    known_from = -1;
    first_ready = -1;
    first_valid = -1;
    repeat (pre_cycles) @(negedge clk);

    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle < reset_cycles + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == reset_cycles) begin
        rst_n = 1'b1;
      end
      if (cycle >= reset_cycles) begin
        if ($isunknown(op_ready)) begin
          unknown_ready++;
          first_ready = first_ready < 0 ? cycle - reset_cycles : first_ready;
        end
        if ($isunknown(acc_valid)) begin
          unknown_valid++;
          first_valid = first_valid < 0 ? cycle - reset_cycles : first_valid;
        end
      end else if (known_from < 0 && !$isunknown({op_ready, acc_valid})) begin
        known_from = cycle;
      end
      if (cycle >= reset_cycles) begin
        operands += int'(op_valid === 1'b1 && op_ready === 1'b1);
        results += int'(acc_valid === 1'b1 && acc_ready === 1'b1);
      end

      // Jobs of a few k-groups from random offsets, offered now and then
      job_valid = 1'($urandom_range(0, 149) == 0);
      jobs += int'(job_valid && cycle >= reset_cycles);
      job_offset = job_valid ? 13'($urandom_range(0, 2)) : 'x;
      job_count = job_valid ? 30'($urandom_range(1, 12)) : 'x;
      job_groups = job_valid ? 14'($urandom_range(3, 4)) : 'x;
      job_parity = job_valid ? 1'($urandom) : 1'bx;
      if (!op_valid || op_ready) begin
        op_valid = 1'($urandom_range(0, 3) != 0);
        op_data = op_valid ? {4{$urandom}} : 'x;
      end
      acc_ready = 1'($urandom_range(0, 3) != 0);
    end

    $display("reset of %0d cycles after %0d unknown cycles; all controls known from reset cycle %0d",
             reset_cycles, pre_cycles, known_from);
    $display("transfers: %0d jobs, %0d operand beats, %0d result beats", jobs, operands, results);
    $display("control op_ready unknown %0d first %0d", unknown_ready, first_ready);
    $display("control acc_valid unknown %0d first %0d", unknown_valid, first_valid);
    $display("reset check done");
    $finish;
  end
endmodule
