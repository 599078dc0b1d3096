// Uplink registers at the west pins.
module ul_retime (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       port_valid,
  input  logic [3:0]       port_sof,
  input  logic [3:0][1:0]  port_carrier,
  input  logic [3:0][14:0] port_i,
  input  logic [3:0][14:0] port_q,
  output logic [3:0]       ul_valid,
  output logic [3:0]       ul_sof,
  output logic [3:0][1:0]  ul_carrier,
  output logic [3:0][14:0] ul_i,
  output logic [3:0][14:0] ul_q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ul_valid <= '0;
      ul_sof <= '0;
      ul_carrier <= '0;
      ul_i <= '0;
      ul_q <= '0;
    end else begin
      ul_valid <= port_valid;
      ul_sof <= port_sof;
      ul_carrier <= port_carrier;
      ul_i <= port_i;
      ul_q <= port_q;
    end
  end

endmodule
