// ---------------------------------------------------------------------------
// front_end.sv  Stream decode and nonzero queue writers
// ---------------------------------------------------------------------------
module front_end
  import lintel_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      halt,

  // Adjacency FIFO
  input  logic                      adj_valid,
  input  logic [BEAT_W-1:0]         adj_data,
  input  logic                      adj_last,
  output logic                      adj_pop,

  // Column FIFO
  input  logic                      col_valid,
  input  logic [BEAT_W-1:0]         col_data,
  input  logic                      col_last,
  output logic                      col_pop,

  // Slice control
  input  logic                      tile_active,
  input  logic                      pass_started,
  input  logic [11:0]               pass_index,
  input  logic [ENGINES-1:0]        engine_active,

  // Configuration
  output logic                      config_accept,
  output logic [COUNT_W-1:0]        tile_size,
  output logic [FEATURE_W-1:0]      feature_count,
  output logic [3:0][VALUE_W-1:0]   weight,
  output logic [SCALE_W-1:0]        slope,
  output logic                      pass_stream_done,
  output logic [FEATURE_W-1:0]      layer0_done,

  // Nonzero queues
  output logic [ENGINES-1:0]        nz_wr_valid,
  output logic [NZ_WORD_W-1:0]      nz_wr_word,
  input  logic [ENGINES-1:0]        nz_wr_ready,
  output logic [ENGINES-1:0]        row_wr_valid,
  output logic [52:0]               row_wr_data,
  input  logic [ENGINES-1:0]        row_wr_ready,

  // Vector buffer 0
  output logic                      vb0_wr_en,
  output logic [6:0]                vb0_wr_beat,
  output logic                      vb0_wr_half,
  output logic [BEAT_W-1:0]         vb0_wr_data,

  // Layer combination
  output logic                      comb_valid,
  output logic [BEAT_W-1:0]         comb_data,
  output logic                      comb_last,
  output logic [FEATURE_W-1:0]      comb_feature,
  input  logic                      comb_ready,

  output logic                      error
);

  logic gated_clk;
  logic root_enable;
  logic stop;
  logic error_q;

  logic adj_head_valid;
  logic [BEAT_W-1:0] adj_head_data;
  logic adj_head_last;
  logic adj_head_take;
  logic adj_fetch_allow;
  logic adj_fetch_past_last;
  logic adj_buffer_busy;
  logic adj_busy;
  logic adj_fault;

  logic col_head_valid;
  logic [BEAT_W-1:0] col_head_data;
  logic col_head_last;
  logic col_head_take;
  logic col_fetch_allow;
  logic col_fetch_single;
  logic col_buffer_busy;
  logic col_busy;
  logic col_fault;
  logic config_load;

  // ---------------------------------------------------------------------------
  // Root clock gate
  // ---------------------------------------------------------------------------
  assign root_enable = rst
                    || (!halt && (adj_valid || col_valid || adj_buffer_busy || adj_busy
                                  || col_buffer_busy || col_busy));

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Error level
  // ---------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      error_q <= 1'b0;
    end else if (adj_fault || col_fault) begin
      error_q <= 1'b1;
    end
  end

  assign stop  = error_q || halt;
  assign error = error_q;

  // ---------------------------------------------------------------------------
  // Adjacency stream
  // ---------------------------------------------------------------------------
  front_end_beat_buffer u_adj_buffer (
    .clk             (gated_clk),
    .rst             (rst),
    .in_valid        (adj_valid),
    .in_data         (adj_data),
    .in_last         (adj_last),
    .in_pop          (adj_pop),
    .fetch_allow     (adj_fetch_allow),
    .fetch_single    (1'b0),
    .fetch_past_last (adj_fetch_past_last),
    .head_valid      (adj_head_valid),
    .head_data       (adj_head_data),
    .head_last       (adj_head_last),
    .head_take       (adj_head_take),
    .busy            (adj_buffer_busy)
  );

  front_end_adjacency u_adjacency (
    .clk              (gated_clk),
    .rst              (rst),
    .stop             (stop),
    .head_valid       (adj_head_valid),
    .head_data        (adj_head_data),
    .head_last        (adj_head_last),
    .head_take        (adj_head_take),
    .fetch_allow      (adj_fetch_allow),
    .fetch_past_last  (adj_fetch_past_last),
    .tile_active      (tile_active),
    .pass_started     (pass_started),
    .pass_index       (pass_index),
    .engine_active    (engine_active),
    .config_load      (config_load),
    .config_accept    (config_accept),
    .tile_size        (tile_size),
    .feature_count    (feature_count),
    .weight           (weight),
    .slope            (slope),
    .pass_stream_done (pass_stream_done),
    .nz_wr_valid      (nz_wr_valid),
    .nz_wr_word       (nz_wr_word),
    .nz_wr_ready      (nz_wr_ready),
    .row_wr_valid     (row_wr_valid),
    .row_wr_data      (row_wr_data),
    .row_wr_ready     (row_wr_ready),
    .fault            (adj_fault),
    .busy             (adj_busy)
  );

  // ---------------------------------------------------------------------------
  // Column stream
  // ---------------------------------------------------------------------------
  front_end_beat_buffer u_col_buffer (
    .clk             (gated_clk),
    .rst             (rst),
    .in_valid        (col_valid),
    .in_data         (col_data),
    .in_last         (col_last),
    .in_pop          (col_pop),
    .fetch_allow     (col_fetch_allow),
    .fetch_single    (col_fetch_single),
    .fetch_past_last (1'b0),
    .head_valid      (col_head_valid),
    .head_data       (col_head_data),
    .head_last       (col_head_last),
    .head_take       (col_head_take),
    .busy            (col_buffer_busy)
  );

  front_end_column u_column (
    .clk            (gated_clk),
    .rst            (rst),
    .stop           (stop),
    .head_valid     (col_head_valid),
    .head_data      (col_head_data),
    .head_last      (col_head_last),
    .head_take      (col_head_take),
    .fetch_allow    (col_fetch_allow),
    .fetch_single   (col_fetch_single),
    .config_load    (config_load),
    .config_accept  (config_accept),
    .tile_size      (tile_size),
    .feature_count  (feature_count),
    .pass_started   (pass_started),
    .pass_index     (pass_index),
    .layer0_done    (layer0_done),
    .vb0_wr_en      (vb0_wr_en),
    .vb0_wr_beat    (vb0_wr_beat),
    .vb0_wr_half    (vb0_wr_half),
    .vb0_wr_data    (vb0_wr_data),
    .comb_valid     (comb_valid),
    .comb_data      (comb_data),
    .comb_last      (comb_last),
    .comb_feature   (comb_feature),
    .comb_ready     (comb_ready),
    .fault          (col_fault),
    .busy           (col_busy)
  );

endmodule
