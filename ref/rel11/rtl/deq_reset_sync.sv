// Reset synchronizer with asynchronous assertion and two-flop release.
module deq_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] release_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_q <= 2'b00;
    end else begin
      release_q <= {release_q[0], 1'b1};
    end
  end

  // Scan must control every reset, so test mode passes the raw pin through.
  assign rst_out_n = test_mode ? rst_in_n : release_q[1];

endmodule
