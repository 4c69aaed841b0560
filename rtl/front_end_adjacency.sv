// ---------------------------------------------------------------------------
// front_end_adjacency.sv  Adjacency decode, checks and queue writers
// ---------------------------------------------------------------------------
module front_end_adjacency
  import lintel_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         stop,

  // Beat buffer head
  input  logic                         head_valid,
  input  logic [BEAT_W-1:0]            head_data,
  input  logic                         head_last,
  output logic                         head_take,
  output logic                         fetch_allow,
  output logic                         fetch_past_last,

  // Slice control
  input  logic                         tile_active,
  input  logic                         pass_started,
  input  logic [11:0]                  pass_index,
  input  logic [ENGINES-1:0]           engine_active,

  // Configuration
  output logic                         config_load,
  output logic                         config_accept,
  output logic [COUNT_W-1:0]           tile_size,
  output logic [FEATURE_W-1:0]         feature_count,
  output logic [3:0][VALUE_W-1:0]      weight,
  output logic [SCALE_W-1:0]           slope,
  output logic                         pass_stream_done,

  // Nonzero queues
  output logic [ENGINES-1:0]           nz_wr_valid,
  output logic [NZ_WORD_W-1:0]         nz_wr_word,
  input  logic [ENGINES-1:0]           nz_wr_ready,
  output logic [ENGINES-1:0]           row_wr_valid,
  output logic [52:0]                  row_wr_data,
  input  logic [ENGINES-1:0]           row_wr_ready,

  output logic                         fault,
  output logic                         busy
);

  localparam int SLOTS = 16;

  typedef enum logic [2:0] {
    ST_SEEK,
    ST_IDLE,
    ST_WAIT,
    ST_ROW,
    ST_INDEX,
    ST_FLUSH
  } state_t;

  state_t                         state;
  logic                           accept_pulse;
  logic                           done_pulse;
  logic                           seek_in_packet;
  logic                           wait_active;
  logic [NODE_W-1:0]              last_row;
  logic [FEATURE_W-1:0]           pass_total;
  logic [11:0]                    pass_count;
  logic [NODE_W-1:0]              row_next;
  logic                           row_is_last;
  logic [COUNT_W-1:0]             remaining;
  logic [1:0]                     row_count;
  logic [1:0][52:0]               row_data;
  logic [SLOTS-1:0][NODE_W-1:0]   acc;
  logic [4:0]                     acc_count;
  logic [1:0][4:0]                row_lead;
  logic                           stalled;

  // ---------------------------------------------------------------------------
  // Beat fields
  // ---------------------------------------------------------------------------
  logic [7:0][15:0] field;
  logic [3:0]       type_code;
  logic             unused_fields;

  assign field         = head_data;
  assign type_code     = head_data[BEAT_W-1 -: 4];
  assign unused_fields = ^{field[4], field[5], field[6], field[7][11:0]};

  // ---------------------------------------------------------------------------
  // Queue writers
  // ---------------------------------------------------------------------------
  logic       nz_all_ready;
  logic       row_all_ready;
  logic       word_full;
  logic       word_part;
  logic [4:0] held_written;
  logic       flush_request;
  logic       word_avail;
  logic       word_fire;
  logic [4:0] word_size;
  logic [4:0] word_sent;
  logic       row_fire;

  assign nz_all_ready  = &(nz_wr_ready | ~engine_active);
  assign row_all_ready = &(row_wr_ready | ~engine_active);
  assign word_full     = acc_count >= 5'd4;
  assign word_part     = acc_count != 5'd0 && !word_full;

  // A partial word also leaves when the decoder stalled in the last cycle and
  // the word holds indices of a row whose message is already in the queues.
  // An engine may be waiting for those indices while the row-message FIFO
  // fills with the rows behind, and the word would then never fill.
  assign held_written  = row_count == 2'd0 ? acc_count : row_lead[0];
  assign flush_request = stalled && word_part && held_written != 5'd0;
  assign word_avail    = word_full || (word_part && (state == ST_FLUSH || flush_request));
  assign word_fire     = word_avail && nz_all_ready && !stop && !rst;
  assign word_size     = word_full ? 5'd4 : acc_count;
  assign word_sent     = word_fire ? word_size : 5'd0;
  assign row_fire      = row_count != 2'd0 && row_all_ready && !stop && !rst;

  assign nz_wr_valid  = engine_active & {ENGINES{word_fire}};
  assign row_wr_valid = engine_active & {ENGINES{row_fire}};
  assign row_wr_data  = row_data[0];

  // Count less one above the indices, pad slots read as index 0
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      nz_wr_word[k*NODE_W +: NODE_W] = (5'(k) < acc_count) ? acc[k] : '0;
    end
    nz_wr_word[4*NODE_W +: 2] = 2'(word_size - 5'd1);
  end

  // ---------------------------------------------------------------------------
  // Configuration packet
  // ---------------------------------------------------------------------------
  logic config_try;
  logic config_fields_ok;
  logic config_good;
  logic config_fault;

  assign config_fields_ok = head_last
                         && field[0] != 16'd0 && field[0] <= 16'(MAX_NODES)
                         && field[1] != 16'd0 && field[1] <= 16'(MAX_FEATURES);

  assign config_try   = head_valid && !stop
                     && (state == ST_IDLE
                         || (state == ST_SEEK && !seek_in_packet && type_code == TYPE_CONFIG));
  assign config_good  = config_try && type_code == TYPE_CONFIG
                     && !tile_active && !wait_active && config_fields_ok;
  assign config_fault = config_try && !config_good;
  assign config_load  = config_good;

  // ---------------------------------------------------------------------------
  // Row message
  // ---------------------------------------------------------------------------
  logic row_head;
  logic row_empty;
  logic row_fault;
  logic row_take;

  assign row_head  = head_valid && !stop && state == ST_ROW;
  assign row_empty = field[1] == 16'd0;
  assign row_fault = row_head
                  && (type_code != TYPE_ROW
                      || field[0] != {6'd0, row_next}
                      || field[1] > 16'(MAX_NODES)
                      || (row_empty ? row_is_last && !head_last : head_last));
  assign row_take  = row_head && type_code == TYPE_ROW && row_count != 2'd2;

  // ---------------------------------------------------------------------------
  // Index beat
  // ---------------------------------------------------------------------------
  logic       index_head;
  logic [3:0] index_count;
  logic       index_row_end;
  logic [7:0] index_range_fault;
  logic       index_fault;
  logic       index_take;

  assign index_head    = head_valid && !stop && state == ST_INDEX;
  assign index_count   = remaining >= 11'd8 ? 4'd8 : remaining[3:0];
  assign index_row_end = remaining <= 11'd8;

  // Pad fields beyond the row's length are not checked
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      index_range_fault[k] = 4'(k) < index_count && field[k] >= {5'd0, tile_size};
    end
  end

  assign index_fault = index_head
                    && (type_code != 4'd0
                        || index_range_fault != 8'd0
                        || (index_row_end ? row_is_last && !head_last : head_last));
  assign index_take  = index_head && type_code == 4'd0 && !flush_request
                    && acc_count + {1'b0, index_count} <= 5'(SLOTS);

  // ---------------------------------------------------------------------------
  // Seek and pass boundaries
  // ---------------------------------------------------------------------------
  logic seek_discard;
  logic row_done;
  logic pass_go;
  logic flush_done;

  assign seek_discard = head_valid && !stop && state == ST_SEEK && !config_try;
  assign row_done     = (row_take && row_empty) || (index_take && index_row_end);
  assign pass_go      = state == ST_WAIT && !stop && pass_started && pass_index == pass_count;
  assign flush_done   = state == ST_FLUSH && !stop && acc_count == 5'd0 && row_count == 2'd0;

  assign head_take   = seek_discard || config_try || row_take || index_take;
  assign fetch_allow = !stop && !rst
                    && (state == ST_SEEK || state == ST_IDLE || state == ST_ROW || state == ST_INDEX);
  assign fault       = config_fault || row_fault || index_fault;

  // A packet may end at any row end, but only the end of row N-1 ends the
  // pass. The buffer fetches on past the other row ends, whose next packet is
  // the next row, so that a row end costs the decoder no cycle.
  assign fetch_past_last = !row_is_last
                        && ((state == ST_ROW && row_empty) || (state == ST_INDEX && index_row_end));

  // A pulse caught by the closing root gate must not stay asserted
  assign config_accept    = accept_pulse && !stop;
  assign pass_stream_done = done_pulse && !stop;

  // ---------------------------------------------------------------------------
  // Control state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= ST_SEEK;
      seek_in_packet   <= 1'b0;
      wait_active      <= 1'b0;
      accept_pulse     <= 1'b0;
      done_pulse       <= 1'b0;
      pass_count       <= 12'd0;
      row_next         <= '0;
      row_is_last      <= 1'b0;
      remaining        <= '0;
    end else begin
      accept_pulse     <= config_good;
      done_pulse       <= flush_done;

      if (config_good) begin
        wait_active <= 1'b1;
      end else if (tile_active) begin
        wait_active <= 1'b0;
      end

      if (seek_discard) begin
        seek_in_packet <= !head_last;
      end

      if (config_good) begin
        state      <= ST_WAIT;
        pass_count <= 12'd0;
      end

      if (pass_go) begin
        state       <= ST_ROW;
        row_next    <= '0;
        row_is_last <= last_row == '0;
      end

      if (row_take && !row_empty) begin
        state     <= ST_INDEX;
        remaining <= field[1][COUNT_W-1:0];
      end

      if (index_take) begin
        remaining <= remaining - {7'd0, index_count};
      end

      if (row_done) begin
        if (row_is_last) begin
          state <= ST_FLUSH;
        end else begin
          state       <= ST_ROW;
          row_next    <= row_next + 1'b1;
          row_is_last <= row_next + 1'b1 == last_row;
        end
      end

      if (flush_done) begin
        pass_count <= pass_count + 1'b1;
        if (pass_count + 1'b1 == {1'b0, pass_total}) begin
          state <= ST_IDLE;
        end else begin
          state <= ST_WAIT;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_size     <= '0;
      feature_count <= '0;
      weight        <= '0;
      slope         <= '0;
      last_row      <= '0;
      pass_total    <= '0;
    end else if (config_good) begin
      tile_size     <= field[0][COUNT_W-1:0];
      feature_count <= field[1][FEATURE_W-1:0];
      weight[0]     <= field[2];
      weight[1]     <= field[3];
      weight[2]     <= field[4];
      weight[3]     <= field[5];
      slope         <= field[6];
      last_row      <= field[0][NODE_W-1:0] - 1'b1;
      pass_total    <= field[1][FEATURE_W-1:0] + 11'd2;
    end
  end

  // ---------------------------------------------------------------------------
  // Row message registers
  // ---------------------------------------------------------------------------
  // Two entries let a row message be taken on flip-flop state alone, so the
  // queue readies never reach the beat buffer.
  logic [52:0] row_message;
  logic        row_slot_zero;

  assign row_message   = {field[3], field[2], field[1][COUNT_W-1:0], field[0][NODE_W-1:0]};
  assign row_slot_zero = row_count == 2'd0 || (row_count == 2'd1 && row_fire);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_count <= 2'd0;
    end else begin
      row_count <= row_count + {1'b0, row_take} - {1'b0, row_fire};
    end
  end

  always_ff @(posedge clk) begin
    if (row_fire) begin
      row_data[0] <= row_data[1];
    end
    if (row_take) begin
      if (row_slot_zero) begin
        row_data[0] <= row_message;
      end else begin
        row_data[1] <= row_message;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Index packing
  // ---------------------------------------------------------------------------
  // Indices are packed densely across rows. A word leaves when four are held,
  // and a partial word leaves at the end of a pass or on a flush request.
  // Both slot layouts, with and without a word leaving, are formed from
  // flip-flops, and the queue readies only pick one at the end.
  logic [SLOTS-1:0][NODE_W-1:0] acc_stay;
  logic [SLOTS-1:0][NODE_W-1:0] acc_shift;
  logic [SLOTS-1:0][NODE_W-1:0] acc_next;
  logic [4:0]                   acc_count_next;
  logic [4:0]                   acc_count_added;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      acc_stay[j]  = acc[j];
      acc_shift[j] = j + 4 < SLOTS ? acc[(j + 4) % SLOTS] : acc[j];
      for (int k = 0; k < 8; k++) begin
        if (index_take && 32'(acc_count) + k == j) begin
          acc_stay[j] = field[k][NODE_W-1:0];
        end
        if (index_take && 32'(acc_count) + k == j + 4) begin
          acc_shift[j] = field[k][NODE_W-1:0];
        end
      end
    end
  end

  // A partial word leaves only in a cycle without an index take, so the count
  // drops to zero and the shift by four does no harm
  assign acc_next        = word_fire ? acc_shift : acc_stay;
  assign acc_count_added = index_take ? acc_count + {1'b0, index_count} : acc_count;
  assign acc_count_next  = acc_count_added - word_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_count <= 5'd0;
    end else begin
      acc_count <= acc_count_next;
    end
  end

  always_ff @(posedge clk) begin
    acc <= acc_next;
  end

  // ---------------------------------------------------------------------------
  // Held indices of written rows
  // ---------------------------------------------------------------------------
  // Each waiting row message keeps the number of held indices ahead of its
  // own, so the indices ahead of the oldest one belong to rows already written.
  function automatic logic [4:0] lead_after(input logic [4:0] lead, input logic [4:0] sent);
    return lead > sent ? lead - sent : 5'd0;
  endfunction

  logic [4:0] lead_kept_0;
  logic [4:0] lead_kept_1;

  assign lead_kept_0 = lead_after(row_lead[0], word_sent);
  assign lead_kept_1 = lead_after(row_lead[1], word_sent);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_lead <= '0;
      stalled  <= 1'b0;
    end else begin
      row_lead[0] <= row_fire ? lead_kept_1 : lead_kept_0;
      row_lead[1] <= lead_kept_1;
      if (row_take && row_slot_zero) begin
        row_lead[0] <= acc_count_next;
      end
      if (row_take && !row_slot_zero) begin
        row_lead[1] <= acc_count_next;
      end
      stalled <= (state == ST_ROW || state == ST_INDEX) && !row_take && !index_take;
    end
  end

  assign busy = row_count != 2'd0 || acc_count != 5'd0 || state == ST_FLUSH
             || accept_pulse || done_pulse || wait_active;

endmodule
