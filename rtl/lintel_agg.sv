// ---------------------------------------------------------------------------
// lintel_agg.sv  Graph propagation slice top level
// ---------------------------------------------------------------------------
module lintel_agg
  import lintel_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         noc_clk,
  input  logic         noc_rst_n,
  input  logic [127:0] adj_tdata,
  input  logic         adj_tvalid,
  input  logic         adj_tlast,
  output logic         adj_tready,
  input  logic [127:0] col_tdata,
  input  logic         col_tvalid,
  input  logic         col_tlast,
  output logic         col_tready,
  output logic [127:0] wr_tdata,
  output logic         wr_tvalid,
  output logic         wr_tlast,
  input  logic         wr_tready,
  output logic         sb_done,
  output logic         sb_error,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------
  // Resets and port control
  logic                                core_rst;
  logic                                noc_rst;
  logic                                noc_track_rst;
  logic                                noc_inputs_open;
  logic                                noc_wr_kill;
  logic                                noc_discard;
  logic                                noc_wr_in_packet;

  // Input FIFOs to the front end
  logic                                adj_valid;
  logic [BEAT_W-1:0]                   adj_data;
  logic                                adj_last;
  logic                                adj_pop;
  logic                                col_valid;
  logic [BEAT_W-1:0]                   col_data;
  logic                                col_last;
  logic                                col_pop;

  // Tile configuration and pass control
  logic                                config_accept;
  logic [COUNT_W-1:0]                  tile_size;
  logic [FEATURE_W-1:0]                feature_count;
  logic [3:0][VALUE_W-1:0]             weight;
  logic [SCALE_W-1:0]                  slope;
  logic                                pass_stream_done;
  logic [FEATURE_W-1:0]                layer0_done;
  logic                                front_error;
  logic                                tile_active;
  logic                                pass_started;
  logic [11:0]                         pass_index;
  logic                                pass_start;
  logic [ENGINES-1:0]                  engine_active;
  logic [ENGINES-1:0][FEATURE_W-1:0]   engine_feature;
  logic [ENGINES-1:0]                  engine_pass_start;
  logic [ENGINES-1:0]                  engine_finished;
  logic                                halt;
  logic                                packer_idle;
  logic                                wr_drained;

  // Front end to the nonzero queues
  logic [ENGINES-1:0]                  nz_wr_valid;
  logic [NZ_WORD_W-1:0]                nz_wr_word;
  logic [ENGINES-1:0]                  nz_wr_ready;
  logic [ENGINES-1:0]                  row_wr_valid;
  logic [52:0]                         row_wr_data;
  logic [ENGINES-1:0]                  row_wr_ready;

  // Nonzero queues to the engines
  logic [ENGINES-1:0]                  nz_valid;
  logic [ENGINES-1:0][NZ_WORD_W-1:0]   nz_word;
  logic [ENGINES-1:0]                  nz_pop;
  logic [ENGINES-1:0]                  row_valid;
  logic [ENGINES-1:0][NODE_W-1:0]      row_index;
  logic [ENGINES-1:0][COUNT_W-1:0]     row_length;
  logic [ENGINES-1:0][SCALE_W-1:0]     row_scale_a;
  logic [ENGINES-1:0][SCALE_W-1:0]     row_scale_b;
  logic [ENGINES-1:0]                  row_pop;

  // Engines and vector buffers
  logic [ENGINES-1:0][BANKS-1:0]       bank_rd_en;
  logic [ENGINES-1:0][BANKS-1:0][6:0]  bank_rd_addr;
  logic [ENGINES-1:0][BANKS-1:0][63:0] bank_rd_data;
  logic [1:0]                          next_wr_en;
  logic [1:0][NODE_W-1:0]              next_wr_node;
  logic [1:0]                          next_wr_half;
  logic [1:0][VALUE_W-1:0]             next_wr_value;
  logic                                vb0_wr_en;
  logic [6:0]                          vb0_wr_beat;
  logic                                vb0_wr_half;
  logic [BEAT_W-1:0]                   vb0_wr_data;

  // Layer records and combination
  logic [ENGINES-1:0]                  rec_valid;
  logic [ENGINES-1:0][NODE_W-1:0]      rec_node;
  logic [ENGINES-1:0][VALUE_W-1:0]     rec_value;
  logic [ENGINES-1:0][FEATURE_W-1:0]   rec_feature;
  logic [ENGINES-1:0]                  rec_ready;
  logic                                comb_in_valid;
  logic [BEAT_W-1:0]                   comb_in_data;
  logic                                comb_in_last;
  logic [FEATURE_W-1:0]                comb_in_feature;
  logic                                comb_in_ready;
  logic                                comb_valid;
  logic [FEATURE_W-1:0]                comb_feature;
  logic [NODE_W-1:0]                   comb_first_node;
  logic [BEAT_W-1:0]                   comb_values;
  logic                                comb_ready;
  logic                                comb_packet_done;

  // Packer to the write FIFO
  logic                                pack_valid;
  logic [BEAT_W-1:0]                   pack_data;
  logic                                pack_last;
  logic                                pack_ready;

  // Chains are stitched after synthesis
  assign scan_out = 16'd0;

  assign engine_pass_start = {ENGINES{pass_start}} & engine_active;

  // ---------------------------------------------------------------------------
  // Crossing FIFOs
  // ---------------------------------------------------------------------------
  stream_fifo u_adj_fifo (
    .noc_clk         (noc_clk),
    .noc_rst         (noc_rst),
    .noc_track_rst   (noc_track_rst),
    .noc_inputs_open (noc_inputs_open),
    .noc_discard     (noc_discard),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .s_tdata         (adj_tdata),
    .s_tvalid        (adj_tvalid),
    .s_tlast         (adj_tlast),
    .s_tready        (adj_tready),
    .out_valid       (adj_valid),
    .out_data        (adj_data),
    .out_last        (adj_last),
    .out_pop         (adj_pop)
  );

  stream_fifo u_col_fifo (
    .noc_clk         (noc_clk),
    .noc_rst         (noc_rst),
    .noc_track_rst   (noc_track_rst),
    .noc_inputs_open (noc_inputs_open),
    .noc_discard     (noc_discard),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .s_tdata         (col_tdata),
    .s_tvalid        (col_tvalid),
    .s_tlast         (col_tlast),
    .s_tready        (col_tready),
    .out_valid       (col_valid),
    .out_data        (col_data),
    .out_last        (col_last),
    .out_pop         (col_pop)
  );

  write_stream_fifo u_wr_fifo (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .noc_clk          (noc_clk),
    .noc_rst_n        (noc_rst_n),
    .noc_rst          (noc_rst),
    .noc_wr_kill      (noc_wr_kill),
    .noc_inputs_open  (noc_inputs_open),
    .scan_en          (scan_en),
    .in_valid         (pack_valid),
    .in_data          (pack_data),
    .in_last          (pack_last),
    .in_ready         (pack_ready),
    .wr_drained       (wr_drained),
    .m_tdata          (wr_tdata),
    .m_tvalid         (wr_tvalid),
    .m_tlast          (wr_tlast),
    .m_tready         (wr_tready),
    .noc_wr_in_packet (noc_wr_in_packet)
  );

  // ---------------------------------------------------------------------------
  // Stream front end
  // ---------------------------------------------------------------------------
  front_end u_front_end (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .halt             (halt),
    .adj_valid        (adj_valid),
    .adj_data         (adj_data),
    .adj_last         (adj_last),
    .adj_pop          (adj_pop),
    .col_valid        (col_valid),
    .col_data         (col_data),
    .col_last         (col_last),
    .col_pop          (col_pop),
    .tile_active      (tile_active),
    .pass_started     (pass_started),
    .pass_index       (pass_index),
    .engine_active    (engine_active),
    .config_accept    (config_accept),
    .tile_size        (tile_size),
    .feature_count    (feature_count),
    .weight           (weight),
    .slope            (slope),
    .pass_stream_done (pass_stream_done),
    .layer0_done      (layer0_done),
    .nz_wr_valid      (nz_wr_valid),
    .nz_wr_word       (nz_wr_word),
    .nz_wr_ready      (nz_wr_ready),
    .row_wr_valid     (row_wr_valid),
    .row_wr_data      (row_wr_data),
    .row_wr_ready     (row_wr_ready),
    .vb0_wr_en        (vb0_wr_en),
    .vb0_wr_beat      (vb0_wr_beat),
    .vb0_wr_half      (vb0_wr_half),
    .vb0_wr_data      (vb0_wr_data),
    .comb_valid       (comb_in_valid),
    .comb_data        (comb_in_data),
    .comb_last        (comb_in_last),
    .comb_feature     (comb_in_feature),
    .comb_ready       (comb_in_ready),
    .error            (front_error)
  );

  // ---------------------------------------------------------------------------
  // Engine 0
  // ---------------------------------------------------------------------------
  nz_queue u_nzq_0 (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .wr_word_valid (nz_wr_valid[0]),
    .wr_word       (nz_wr_word),
    .wr_word_ready (nz_wr_ready[0]),
    .wr_row_valid  (row_wr_valid[0]),
    .wr_row        (row_wr_data),
    .wr_row_ready  (row_wr_ready[0]),
    .nz_valid      (nz_valid[0]),
    .nz_word       (nz_word[0]),
    .nz_pop        (nz_pop[0]),
    .row_valid     (row_valid[0]),
    .row_index     (row_index[0]),
    .row_length    (row_length[0]),
    .row_scale_a   (row_scale_a[0]),
    .row_scale_b   (row_scale_b[0]),
    .row_pop       (row_pop[0])
  );

  vector_buffer #(.LAYER0(1)) u_vbuf_0 (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .rd_en         (bank_rd_en[0]),
    .rd_addr       (bank_rd_addr[0]),
    .rd_data       (bank_rd_data[0]),
    .node_wr_en    (1'b0),
    .node_wr_node  ('0),
    .node_wr_half  (1'b0),
    .node_wr_value ('0),
    .beat_wr_en    (vb0_wr_en),
    .beat_wr_index (vb0_wr_beat),
    .beat_wr_half  (vb0_wr_half),
    .beat_wr_data  (vb0_wr_data)
  );

  layer_engine #(.ENGINE(0)) u_engine_0 (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .active        (engine_active[0]),
    .pass_start    (engine_pass_start[0]),
    .tile_size     (tile_size),
    .feature       (engine_feature[0]),
    .halt          (halt),
    .finished      (engine_finished[0]),
    .nz_valid      (nz_valid[0]),
    .nz_word       (nz_word[0]),
    .nz_pop        (nz_pop[0]),
    .row_valid     (row_valid[0]),
    .row_index     (row_index[0]),
    .row_length    (row_length[0]),
    .row_scale_a   (row_scale_a[0]),
    .row_scale_b   (row_scale_b[0]),
    .row_pop       (row_pop[0]),
    .bank_rd_en    (bank_rd_en[0]),
    .bank_rd_addr  (bank_rd_addr[0]),
    .bank_rd_data  (bank_rd_data[0]),
    .next_wr_en    (next_wr_en[0]),
    .next_wr_node  (next_wr_node[0]),
    .next_wr_half  (next_wr_half[0]),
    .next_wr_value (next_wr_value[0]),
    .rec_valid     (rec_valid[0]),
    .rec_node      (rec_node[0]),
    .rec_value     (rec_value[0]),
    .rec_feature   (rec_feature[0]),
    .rec_ready     (rec_ready[0])
  );

  // ---------------------------------------------------------------------------
  // Engine 1
  // ---------------------------------------------------------------------------
  nz_queue u_nzq_1 (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .wr_word_valid (nz_wr_valid[1]),
    .wr_word       (nz_wr_word),
    .wr_word_ready (nz_wr_ready[1]),
    .wr_row_valid  (row_wr_valid[1]),
    .wr_row        (row_wr_data),
    .wr_row_ready  (row_wr_ready[1]),
    .nz_valid      (nz_valid[1]),
    .nz_word       (nz_word[1]),
    .nz_pop        (nz_pop[1]),
    .row_valid     (row_valid[1]),
    .row_index     (row_index[1]),
    .row_length    (row_length[1]),
    .row_scale_a   (row_scale_a[1]),
    .row_scale_b   (row_scale_b[1]),
    .row_pop       (row_pop[1])
  );

  vector_buffer #(.LAYER0(0)) u_vbuf_1 (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .rd_en         (bank_rd_en[1]),
    .rd_addr       (bank_rd_addr[1]),
    .rd_data       (bank_rd_data[1]),
    .node_wr_en    (next_wr_en[0]),
    .node_wr_node  (next_wr_node[0]),
    .node_wr_half  (next_wr_half[0]),
    .node_wr_value (next_wr_value[0]),
    .beat_wr_en    (1'b0),
    .beat_wr_index ('0),
    .beat_wr_half  (1'b0),
    .beat_wr_data  ('0)
  );

  layer_engine #(.ENGINE(1)) u_engine_1 (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .active        (engine_active[1]),
    .pass_start    (engine_pass_start[1]),
    .tile_size     (tile_size),
    .feature       (engine_feature[1]),
    .halt          (halt),
    .finished      (engine_finished[1]),
    .nz_valid      (nz_valid[1]),
    .nz_word       (nz_word[1]),
    .nz_pop        (nz_pop[1]),
    .row_valid     (row_valid[1]),
    .row_index     (row_index[1]),
    .row_length    (row_length[1]),
    .row_scale_a   (row_scale_a[1]),
    .row_scale_b   (row_scale_b[1]),
    .row_pop       (row_pop[1]),
    .bank_rd_en    (bank_rd_en[1]),
    .bank_rd_addr  (bank_rd_addr[1]),
    .bank_rd_data  (bank_rd_data[1]),
    .next_wr_en    (next_wr_en[1]),
    .next_wr_node  (next_wr_node[1]),
    .next_wr_half  (next_wr_half[1]),
    .next_wr_value (next_wr_value[1]),
    .rec_valid     (rec_valid[1]),
    .rec_node      (rec_node[1]),
    .rec_value     (rec_value[1]),
    .rec_feature   (rec_feature[1]),
    .rec_ready     (rec_ready[1])
  );

  // ---------------------------------------------------------------------------
  // Engine 2
  // ---------------------------------------------------------------------------
  nz_queue u_nzq_2 (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .wr_word_valid (nz_wr_valid[2]),
    .wr_word       (nz_wr_word),
    .wr_word_ready (nz_wr_ready[2]),
    .wr_row_valid  (row_wr_valid[2]),
    .wr_row        (row_wr_data),
    .wr_row_ready  (row_wr_ready[2]),
    .nz_valid      (nz_valid[2]),
    .nz_word       (nz_word[2]),
    .nz_pop        (nz_pop[2]),
    .row_valid     (row_valid[2]),
    .row_index     (row_index[2]),
    .row_length    (row_length[2]),
    .row_scale_a   (row_scale_a[2]),
    .row_scale_b   (row_scale_b[2]),
    .row_pop       (row_pop[2])
  );

  vector_buffer #(.LAYER0(0)) u_vbuf_2 (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .rd_en         (bank_rd_en[2]),
    .rd_addr       (bank_rd_addr[2]),
    .rd_data       (bank_rd_data[2]),
    .node_wr_en    (next_wr_en[1]),
    .node_wr_node  (next_wr_node[1]),
    .node_wr_half  (next_wr_half[1]),
    .node_wr_value (next_wr_value[1]),
    .beat_wr_en    (1'b0),
    .beat_wr_index ('0),
    .beat_wr_half  (1'b0),
    .beat_wr_data  ('0)
  );

  layer_engine #(.ENGINE(2)) u_engine_2 (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .active        (engine_active[2]),
    .pass_start    (engine_pass_start[2]),
    .tile_size     (tile_size),
    .feature       (engine_feature[2]),
    .halt          (halt),
    .finished      (engine_finished[2]),
    .nz_valid      (nz_valid[2]),
    .nz_word       (nz_word[2]),
    .nz_pop        (nz_pop[2]),
    .row_valid     (row_valid[2]),
    .row_index     (row_index[2]),
    .row_length    (row_length[2]),
    .row_scale_a   (row_scale_a[2]),
    .row_scale_b   (row_scale_b[2]),
    .row_pop       (row_pop[2]),
    .bank_rd_en    (bank_rd_en[2]),
    .bank_rd_addr  (bank_rd_addr[2]),
    .bank_rd_data  (bank_rd_data[2]),
    // The last layer feeds no vector buffer
    .next_wr_en    (),
    .next_wr_node  (),
    .next_wr_half  (),
    .next_wr_value (),
    .rec_valid     (rec_valid[2]),
    .rec_node      (rec_node[2]),
    .rec_value     (rec_value[2]),
    .rec_feature   (rec_feature[2]),
    .rec_ready     (rec_ready[2])
  );

  // ---------------------------------------------------------------------------
  // Layer combination and output packer
  // ---------------------------------------------------------------------------
  layer_combine u_combine (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .halt           (halt),
    .tile_size      (tile_size),
    .weight         (weight),
    .slope          (slope),
    .in_valid       (comb_in_valid),
    .in_data        (comb_in_data),
    .in_last        (comb_in_last),
    .in_feature     (comb_in_feature),
    .in_ready       (comb_in_ready),
    .out_valid      (comb_valid),
    .out_feature    (comb_feature),
    .out_first_node (comb_first_node),
    .out_values     (comb_values),
    .out_ready      (comb_ready),
    .packet_done    (comb_packet_done)
  );

  output_packer u_packer (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .halt            (halt),
    .rec_valid       (rec_valid),
    .rec_node        (rec_node),
    .rec_value       (rec_value),
    .rec_feature     (rec_feature),
    .rec_ready       (rec_ready),
    .comb_valid      (comb_valid),
    .comb_feature    (comb_feature),
    .comb_first_node (comb_first_node),
    .comb_values     (comb_values),
    .comb_ready      (comb_ready),
    .out_valid       (pack_valid),
    .out_data        (pack_data),
    .out_last        (pack_last),
    .out_ready       (pack_ready),
    .idle            (packer_idle)
  );

  // ---------------------------------------------------------------------------
  // Slice control
  // ---------------------------------------------------------------------------
  slice_control u_control (
    .core_clk         (core_clk),
    .noc_clk          (noc_clk),
    .core_rst_n       (core_rst_n),
    .noc_rst_n        (noc_rst_n),
    .scan_en          (scan_en),
    .core_rst         (core_rst),
    .noc_rst          (noc_rst),
    .noc_track_rst    (noc_track_rst),
    .noc_inputs_open  (noc_inputs_open),
    .noc_wr_kill      (noc_wr_kill),
    .noc_discard      (noc_discard),
    .noc_wr_in_packet (noc_wr_in_packet),
    .config_accept    (config_accept),
    .tile_size        (tile_size),
    .feature_count    (feature_count),
    .front_error      (front_error),
    .layer0_done      (layer0_done),
    .pass_stream_done (pass_stream_done),
    .engine_finished  (engine_finished),
    .comb_packet_done (comb_packet_done),
    .packer_idle      (packer_idle),
    .wr_drained       (wr_drained),
    .tile_active      (tile_active),
    .pass_started     (pass_started),
    .pass_index       (pass_index),
    .pass_start       (pass_start),
    .engine_active    (engine_active),
    .engine_feature   (engine_feature),
    .halt             (halt),
    .sb_done          (sb_done),
    .sb_error         (sb_error)
  );

endmodule
