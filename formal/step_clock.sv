// Port list of formal_step_clock for the SystemVerilog reader, which takes it as a black box
module formal_step_clock (output logic clk);
endmodule
