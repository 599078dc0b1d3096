// Release 1.1's rx_frontend and ebuf_write beside the copies that carry sign-off mutant 95.
module rx_mutant_pair (
  input  logic        clk_rx,
  input  logic        rst_n,
  input  logic [31:0] rx_data,
  input  logic [3:0]  rx_k,
  output logic        same
);

  // REFERENCE

  logic [31:0]      ref_word_data;
  logic [4:0]       ref_word_index;
  logic             ref_word_marker;
  logic             ref_word_locked;
  logic             ref_locked;
  logic [1:0]       ref_lane;
  logic             ref_toggle;
  logic [7:0][21:0] ref_records;
  logic [3:0]       ref_count;
  logic [23:0]      ref_sum;
  logic [3:0]       ref_wr_en;
  logic [7:0]       ref_wr_addr;
  logic [31:0]      ref_wr_data;
  logic [9:0]       ref_wptr_gray;
  logic             ref_marker_toggle;
  logic [9:0]       ref_marker_addr;

  r11_rx_frontend u_ref (
    .clk_rx              (clk_rx),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .rx_data             (rx_data),
    .rx_k                (rx_k),
    .word_data           (ref_word_data),
    .word_index          (ref_word_index),
    .word_marker         (ref_word_marker),
    .word_locked         (ref_word_locked),
    .locked              (ref_locked),
    .lane                (ref_lane),
    .false_marker_toggle (ref_toggle),
    .hop_records         (ref_records),
    .hop_count           (ref_count),
    .hop_sum             (ref_sum)
  );

  r11_ebuf_write u_ref_write (
    .clk_rx        (clk_rx),
    .rst_n         (rst_n),
    .word_data     (ref_word_data),
    .word_index    (ref_word_index),
    .word_marker   (ref_word_marker),
    .word_locked   (ref_word_locked),
    .wr_en         (ref_wr_en),
    .wr_addr       (ref_wr_addr),
    .wr_data       (ref_wr_data),
    .wptr_gray     (ref_wptr_gray),
    .marker_toggle (ref_marker_toggle),
    .marker_addr   (ref_marker_addr)
  );

  // MUTANT

  logic [31:0]      mut_word_data;
  logic [4:0]       mut_word_index;
  logic             mut_word_marker;
  logic             mut_word_locked;
  logic             mut_locked;
  logic [1:0]       mut_lane;
  logic             mut_toggle;
  logic [7:0][21:0] mut_records;
  logic [3:0]       mut_count;
  logic [23:0]      mut_sum;
  logic [3:0]       mut_wr_en;
  logic [7:0]       mut_wr_addr;
  logic [31:0]      mut_wr_data;
  logic [9:0]       mut_wptr_gray;
  logic             mut_marker_toggle;
  logic [9:0]       mut_marker_addr;

  new_rx_frontend u_mut (
    .clk_rx              (clk_rx),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .rx_data             (rx_data),
    .rx_k                (rx_k),
    .word_data           (mut_word_data),
    .word_index          (mut_word_index),
    .word_marker         (mut_word_marker),
    .word_locked         (mut_word_locked),
    .locked              (mut_locked),
    .lane                (mut_lane),
    .false_marker_toggle (mut_toggle),
    .hop_records         (mut_records),
    .hop_count           (mut_count),
    .hop_sum             (mut_sum)
  );

  new_ebuf_write u_mut_write (
    .clk_rx        (clk_rx),
    .rst_n         (rst_n),
    .word_data     (mut_word_data),
    .word_index    (mut_word_index),
    .word_marker   (mut_word_marker),
    .word_locked   (mut_word_locked),
    .wr_en         (mut_wr_en),
    .wr_addr       (mut_wr_addr),
    .wr_data       (mut_wr_data),
    .wptr_gray     (mut_wptr_gray),
    .marker_toggle (mut_marker_toggle),
    .marker_addr   (mut_marker_addr)
  );

  // INVARIANT
  // Lock state, pin and byte registers, record enables and the write pointer agree, and the
  // positions agree whenever the reference verifies or is locked. The strict form also asks for word_index in
  // every cycle, which the mutant breaks while searching.

  logic state_same;
  logic index_same;

  assign state_same = u_ref.verify_q == u_mut.verify_q
                   && u_ref.locked_q == u_mut.locked_q
                   && u_ref.miss_q == u_mut.miss_q
                   && u_ref.lane_q == u_mut.lane_q
                   && u_ref.false_toggle_q == u_mut.false_toggle_q
                   && u_ref.marker_hit_q == u_mut.marker_hit_q
                   && u_ref.pin_data == u_mut.pin_data
                   && u_ref.pin_k == u_mut.pin_k
                   && u_ref.prev_data == u_mut.prev_data
                   && u_ref.record_enable == u_mut.record_enable
                   && u_ref.chain_q == u_mut.chain_q
                   && u_ref_write.wptr_q == u_mut_write.wptr_q
                   && u_ref_write.primed_q == u_mut_write.primed_q
                   && (!(u_ref.verify_q || u_ref.locked_q) || u_ref.position_q == u_mut.position_q);

`ifdef STRICT
  assign index_same = ref_word_index == mut_word_index;
`else
  assign index_same = !ref_word_locked || ref_word_index == mut_word_index;
`endif

  assign same = state_same && index_same
             && ref_word_data == mut_word_data
             && ref_word_marker == mut_word_marker
             && ref_word_locked == mut_word_locked
             && ref_locked == mut_locked
             && ref_lane == mut_lane
             && ref_toggle == mut_toggle
             && ref_records == mut_records
             && ref_count == mut_count
             && ref_sum == mut_sum
             && ref_wr_en == mut_wr_en
             && ref_wr_addr == mut_wr_addr
             && ref_wr_data == mut_wr_data
             && ref_wptr_gray == mut_wptr_gray
             && ref_marker_toggle == mut_marker_toggle
             && ref_marker_addr == mut_marker_addr;

endmodule
