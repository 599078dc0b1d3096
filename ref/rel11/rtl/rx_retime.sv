// Receive link registers at the east pins, one stage in each recovered-clock domain.
module rx_retime (
  input  logic [3:0]       clk_rx,
  input  logic [3:0]       rst_rx_n,
  input  logic [3:0][31:0] link_data,
  input  logic [3:0][3:0]  link_k,
  output logic [3:0][31:0] rx_data,
  output logic [3:0][3:0]  rx_k
);

  for (genvar p = 0; p < 4; p++) begin : g_link
    logic [31:0] data_q;
    logic [3:0]  k_q;

    always_ff @(posedge clk_rx[p] or negedge rst_rx_n[p]) begin
      if (!rst_rx_n[p]) begin
        data_q <= '0;
        k_q <= '0;
      end else begin
        data_q <= link_data[p];
        k_q <= link_k[p];
      end
    end

    assign rx_data[p] = data_q;
    assign rx_k[p] = k_q;
  end

endmodule
