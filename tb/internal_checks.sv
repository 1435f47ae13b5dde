// Lewis-PCR internal checks

package gate_enables;
  bit scoring = 1'b0;
endpackage

// Hypothesis clock gate against the scoring gate
module clock_gate_check (
  input logic CLK,
  input logic ENA
);

  bit scoring_gate = 1'b0;
  bit hypothesis_gate = 1'b0;

  function automatic bit contains(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Tell the gates apart by instance name. The flat netlist of the mutant check keeps it as one escaped name,
  // so only a part of it is matched.
  initial begin
    scoring_gate = contains($sformatf("%m"), "u_scoring_gate");
    hypothesis_gate = contains($sformatf("%m"), "u_hypothesis_gate");
  end

  // Publish the scoring enable
  always @* begin
    if (scoring_gate) gate_enables::scoring = ENA;
  end

  // Judge both enable flops while the clock is low, half a cycle after they change
  always @(negedge CLK) begin
    if (hypothesis_gate) begin
      assert (!ENA || gate_enables::scoring)
        else $error("hypothesis clock gate open outside the scoring phase");
    end
  end

endmodule

// Read data hold of one SRAM wrapper
module sram_read_check #(
  parameter int WIDTH = 128
) (
  input logic             clk,
  input logic             ce,
  input logic             we,
  input logic [WIDTH-1:0] rdata
);

  bit               read_one_ago = 1'b0;
  bit               read_two_ago = 1'b0;
  logic [WIDTH-1:0] rdata_before = '0;

  // Read data may change only at the second edge after a read request
  always @(posedge clk) begin
    assert (read_two_ago || rdata == rdata_before)
      else $error("read data changed with no read two edges before");
    read_two_ago <= read_one_ago;
    read_one_ago <= ce && !we;
    rdata_before <= rdata;
  end

endmodule

bind ICGx1_ASAP7_75t_R clock_gate_check u_gate_check (.CLK(CLK), .ENA(ENA));

bind sram_256x32 sram_read_check #(.WIDTH(32)) u_read_check (.clk(clk), .ce(ce), .we(we), .rdata(rdata));
bind sram_256x64 sram_read_check #(.WIDTH(64)) u_read_check (.clk(clk), .ce(ce), .we(we), .rdata(rdata));
bind sram_256x128 sram_read_check #(.WIDTH(128)) u_read_check (.clk(clk), .ce(ce), .we(we), .rdata(rdata));
bind sram_256x256 sram_read_check #(.WIDTH(256)) u_read_check (.clk(clk), .ce(ce), .we(we), .rdata(rdata));
