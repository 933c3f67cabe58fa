// Shift-clock divider. A token circles four flops on test_clk, and phase p
// is high while flop p holds it. A new token enters only while scan_run is
// high, so after scan_run falls the last token finishes its round and every
// phase has given the same number of pulses.
module rn_shift_divider (
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       scan_run,
  output logic [3:0] phase
);

  logic       divider_rst_n;
  logic       run_first;
  logic       run;
  logic [3:0] token;
  logic       inject;

  // Held in reset outside shift, so all phases rest low
  assign divider_rst_n = test_mode & scan_en;

  always_ff @(posedge test_clk or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      run_first <= 1'b0;
      run <= 1'b0;
    end else begin
      run_first <= scan_run;
      run <= run_first;
    end
  end

  assign inject = run & (token[3] | (token == 4'b0000));

  always_ff @(posedge test_clk or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      token <= 4'b0000;
    end else begin
      token <= {token[2:0], inject};
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_phase
    rn_clock_buffer u_phase_buffer (
      .clk_in  (token[p]),
      .clk_out (phase[p])
    );
  end

endmodule
