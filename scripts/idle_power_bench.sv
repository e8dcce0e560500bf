`timescale 1ns/1ps

// latch_posedge_precontrol, which yosys can't import from the Liberty
// statetable
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx1_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

// the SRAM enable gates, the same function in a stronger drive
module ICGx4_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  ICGx1_ASAP7_75t_R u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

// The dump starts at +dump_from_ns= so that the table loads before the
// window stay out of the file. Verilator dumps the whole design whatever
// scope is named, and read_vcd -scope picks the level out.
module idle_power_dump;
  string file;
  real from_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", file) && $value$plusargs("dump_from_ns=%f", from_ns)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars;
    end
  end
endmodule

bind demb_tb idle_power_dump u_idle_power_dump ();
