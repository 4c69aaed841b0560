// ---------------------------------------------------------------------------
// engine_row_end_part_low_bit14.sv  Row end with part_low bit 14 held at 1
// ---------------------------------------------------------------------------
// Generated from rtl/engine_row_end.sv by 'make tests/cases/engine_row_end_part_low_bit14.sv'. Do not edit.
module engine_row_end
  import lintel_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          pass_start,
  input  logic [COUNT_W-1:0]            tile_size,
  input  logic                          half,

  // Completed rows from the lanes
  input  logic [LANES-1:0]              end_valid,
  input  logic [LANES-1:0][23:0]        end_sum,
  input  logic [LANES-1:0][1:0]         end_wrap,
  input  logic [LANES-1:0][NODE_W-1:0]  end_node,
  input  logic [LANES-1:0][SCALE_W-1:0] end_scale_a,
  input  logic [LANES-1:0][SCALE_W-1:0] end_scale_b,
  output logic [LANES-1:0]              end_grant,

  // Next-layer vector write
  output logic                          next_wr_en,
  output logic [NODE_W-1:0]             next_wr_node,
  output logic                          next_wr_half,
  output logic [VALUE_W-1:0]            next_wr_value,

  // Layer records
  output logic                          rec_valid,
  output logic [NODE_W-1:0]             rec_node,
  output logic [VALUE_W-1:0]            rec_value,
  input  logic                          rec_ready,

  output logic                          finished
);

  localparam int RECORD_DEPTH = 5;   // output register and four queued
  localparam int SUM_W        = 26;
  localparam int PART_W       = SUM_W + 9;
  localparam int PRODUCT_W    = SUM_W + SCALE_W + 1;
  localparam int SHIFTED_W    = PRODUCT_W - 15;

  // ---------------------------------------------------------------------------
  // Lane grant
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]          pointer_mask;
  logic [LANES-1:0]          pointer_mask_next;
  logic [LANES-1:0]          lane_grant;
  logic                      accept;
  logic [2:0]                record_space;
  logic                      multiply_valid;
  logic                      multiply_second;
  logic [23:0]               granted_sum;
  logic [1:0]                granted_wrap;
  logic [NODE_W-1:0]         granted_node;
  logic [SCALE_W-1:0]        granted_scale_a;
  logic [SCALE_W-1:0]        granted_scale_b;

  // A row enters only with a record entry reserved, so the pipeline never stalls.
  assign accept    = (~multiply_valid | multiply_second) & (record_space != 3'd0);
  assign end_grant = lane_grant & {LANES{accept}};

  engine_round_robin #(
    .WIDTH (LANES)
  ) u_lane_round (
    .request   (end_valid),
    .mask      (pointer_mask),
    .grant     (lane_grant),
    .mask_next (pointer_mask_next)
  );

  always_comb begin
    granted_sum     = '0;
    granted_wrap    = '0;
    granted_node    = '0;
    granted_scale_a = '0;
    granted_scale_b = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      granted_sum     = granted_sum | ({24{lane_grant[lane]}} & end_sum[lane]);
      granted_wrap    = granted_wrap | ({2{lane_grant[lane]}} & end_wrap[lane]);
      granted_node    = granted_node | ({NODE_W{lane_grant[lane]}} & end_node[lane]);
      granted_scale_a = granted_scale_a | ({SCALE_W{lane_grant[lane]}} & end_scale_a[lane]);
      granted_scale_b = granted_scale_b | ({SCALE_W{lane_grant[lane]}} & end_scale_b[lane]);
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier input, E then x
  // ---------------------------------------------------------------------------
  logic [SUM_W-1:0]    multiply_sum;
  logic [SCALE_W-1:0]  multiply_scale;
  logic [SCALE_W-1:0]  multiply_scale_b;
  logic [NODE_W-1:0]   multiply_node;
  logic                record_pop;

  assign record_pop = rec_valid & rec_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_mask    <= '1;
      multiply_valid  <= 1'b0;
      multiply_second <= 1'b0;
      record_space    <= 3'(RECORD_DEPTH);
    end else begin
      if (|end_grant) begin
        pointer_mask <= pointer_mask_next;
      end
      if (|end_grant) begin
        multiply_valid  <= 1'b1;
        multiply_second <= 1'b0;
      end else if (multiply_valid) begin
        multiply_valid  <= ~multiply_second;
        multiply_second <= 1'b1;
      end
      record_space <= record_space - {2'b00, |end_grant} + {2'b00, record_pop};
    end
  end

  // Exact 26-bit sum is the sign-extended 24-bit sum plus wrap * 2^24
  always_ff @(posedge clk) begin
    if (|end_grant) begin
      multiply_sum     <= {granted_wrap + {2{granted_sum[23]}}, granted_sum};
      multiply_scale   <= granted_scale_a;
      multiply_scale_b <= granted_scale_b;
      multiply_node    <= granted_node;
    end else if (multiply_valid) begin
      multiply_scale   <= multiply_scale_b;
    end
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  logic                       part_valid;
  logic                       part_second;
  logic [NODE_W-1:0]          part_node;
  logic signed [PART_W-1:0]   part_low;
  logic signed [PART_W-1:0]   part_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_valid) begin
      part_second <= multiply_second;
      part_node   <= multiply_node;
      part_low    <= ($signed(multiply_sum) * $signed({1'b0, multiply_scale[7:0]})) | $signed(PART_W'(1 << 14));
      part_high   <= $signed(multiply_sum) * $signed({1'b0, multiply_scale[15:8]});
    end
  end

  // ---------------------------------------------------------------------------
  // Rounded product
  // ---------------------------------------------------------------------------
  logic                         product_valid;
  logic                         product_second;
  logic [NODE_W-1:0]            product_node;
  logic signed [SHIFTED_W-1:0]  shifted;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      product_second <= part_second;
      product_node   <= part_node;
      // Round half up, then drop the 15 fraction bits of the scale
      shifted        <= SHIFTED_W'((PRODUCT_W'(part_low)
                                  + (PRODUCT_W'(part_high) <<< 8)
                                  + PRODUCT_W'(1 << 14)) >>> 15);
    end
  end

  // ---------------------------------------------------------------------------
  // Saturate
  // ---------------------------------------------------------------------------
  logic               in_range;
  logic [VALUE_W-1:0] result;

  assign in_range = (shifted[SHIFTED_W-1:VALUE_W-1] == '0) | (shifted[SHIFTED_W-1:VALUE_W-1] == '1);
  assign result   = in_range ? shifted[VALUE_W-1:0]
                             : {shifted[SHIFTED_W-1], {(VALUE_W-1){~shifted[SHIFTED_W-1]}}};

  // ---------------------------------------------------------------------------
  // Next-layer write
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      next_wr_en <= 1'b0;
    end else begin
      next_wr_en <= product_valid & product_second;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_second) begin
      next_wr_node  <= product_node;
      next_wr_half  <= half;
      next_wr_value <= result;
    end
  end

  // ---------------------------------------------------------------------------
  // Record queue behind the output register
  // ---------------------------------------------------------------------------
  logic [3:0][NODE_W+VALUE_W-1:0] record_entry;
  logic [1:0]                     record_write;
  logic [1:0]                     record_read;
  logic [2:0]                     record_count;
  logic                           record_push;
  logic                           output_free;
  logic                           record_store;
  logic                           record_load;

  assign record_push  = product_valid & ~product_second;
  assign output_free  = ~rec_valid | rec_ready;
  assign record_load  = output_free & (record_count != 3'd0);
  assign record_store = record_push & ~(output_free & (record_count == 3'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid    <= 1'b0;
      record_write <= 2'd0;
      record_read  <= 2'd0;
      record_count <= 3'd0;
    end else begin
      if (output_free) begin
        rec_valid <= record_push | (record_count != 3'd0);
      end
      record_write <= record_write + {1'b0, record_store};
      record_read  <= record_read + {1'b0, record_load};
      record_count <= record_count + {2'b00, record_store} - {2'b00, record_load};
    end
  end

  always_ff @(posedge clk) begin
    if (record_store) begin
      record_entry[record_write] <= {product_node, result};
    end
    if (record_load) begin
      {rec_node, rec_value} <= record_entry[record_read];
    end else if (output_free && record_push) begin
      {rec_node, rec_value} <= {product_node, result};
    end
  end

  // ---------------------------------------------------------------------------
  // Pass completion
  // ---------------------------------------------------------------------------
  logic [COUNT_W-1:0] records_accepted;
  logic [COUNT_W-1:0] vectors_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      records_accepted <= '0;
      vectors_written  <= '0;
      finished         <= 1'b1;
    end else if (pass_start) begin
      records_accepted <= '0;
      vectors_written  <= '0;
      finished         <= 1'b0;
    end else begin
      records_accepted <= records_accepted + {{(COUNT_W-1){1'b0}}, record_pop};
      vectors_written  <= vectors_written + {{(COUNT_W-1){1'b0}}, next_wr_en};
      finished         <= (records_accepted == tile_size) & (vectors_written == tile_size);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    record_store -> (record_count != 3'd4) || record_load);

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(end_grant));

endmodule
