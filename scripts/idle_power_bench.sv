`timescale 1ns/1ps

// latch_posedge_precontrol, which yosys can't import from the Liberty
// statetable
module clock_gate_model (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

// every drive and threshold of the kit's gate
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  clock_gate_model u_gate (.*);
endmodule

module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  clock_gate_model u_gate (.*);
endmodule

module ICGx1_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  clock_gate_model u_gate (.*);
endmodule

module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  clock_gate_model u_gate (.*);
endmodule

module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  clock_gate_model u_gate (.*);
endmodule

module ICGx2_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  clock_gate_model u_gate (.*);
endmodule

module ICGx3_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  clock_gate_model u_gate (.*);
endmodule

module ICGx3_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  clock_gate_model u_gate (.*);
endmodule

module ICGx3_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  clock_gate_model u_gate (.*);
endmodule

module ICGx4_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  clock_gate_model u_gate (.*);
endmodule

module ICGx4_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  clock_gate_model u_gate (.*);
endmodule

module ICGx4_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  clock_gate_model u_gate (.*);
endmodule

module ICGx5_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  clock_gate_model u_gate (.*);
endmodule

module ICGx5_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  clock_gate_model u_gate (.*);
endmodule

module ICGx5_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  clock_gate_model u_gate (.*);
endmodule

// The dump starts at +dump_from_ns= so that the table loads before the
// window stay out of the file. Verilator dumps the whole design whatever
// scope is named, and the window keeps the analysed level alone.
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
