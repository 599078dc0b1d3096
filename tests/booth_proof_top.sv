// The multiplier and the release 1.1 multiplier side by side, for the exhaustive proof.
module booth_proof_top #(
  parameter int A_WIDTH   = 17,
  parameter int B_WIDTH   = 13,
  parameter int LOW       = 12,
  parameter int OUT_WIDTH = 19
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic signed [A_WIDTH-1:0]     a,
  input  logic signed [B_WIDTH-1:0]     b,
  output logic [OUT_WIDTH-1:0]          product,
  output logic [OUT_WIDTH-1:0]          release_product
);

  logic [A_WIDTH+B_WIDTH-1:0] release_full;

  booth_mul #(
    .A_WIDTH   (A_WIDTH),
    .B_WIDTH   (B_WIDTH),
    .LOW       (LOW),
    .OUT_WIDTH (OUT_WIDTH),
    .STAGES    (1)
  ) u_mul (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (a),
    .b       (b),
    .product (product)
  );

  booth_mul_release #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH),
    .STAGES  (1)
  ) u_release (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (a),
    .b       (b),
    .product (release_full)
  );

  // The release product is sign-extended where the output reaches above it.
  assign release_product = OUT_WIDTH'(64'(signed'(release_full)) >>> LOW);

endmodule
