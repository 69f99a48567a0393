// Behavioural model of the 256 x 128 single-port SRAM macro

// Write log of every copy, in ns, for landing times seen at the macro pins
package fakeram_write_log;
  timeunit 1ns;
  timeprecision 1ps;

  longint writes;
  real last_write_ns;
endpackage

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  timeunit 1ns;
  timeprecision 1ps;

  logic [127:0] memory [256];

  function automatic logic [127:0] noise();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Contents start random, because the macro is never cleared
  initial begin
    for (int i = 0; i < 256; i++)
      memory[i] = noise();
    rd_out = noise();
  end

  // Read data of a write or idle cycle is random, so a design that uses stale read data fails
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in === 1'b1 && $isunknown({we_in, addr_in}))) begin
      for (int i = 0; i < 256; i++)
        memory[i] <= 'x;
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= noise();
        fakeram_write_log::writes++;
        fakeram_write_log::last_write_ns = $realtime / 1ns;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= noise();
    end
  end

endmodule
