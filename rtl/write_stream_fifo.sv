// ---------------------------------------------------------------------------
// write_stream_fifo.sv  Write stream crossing FIFO, core_clk to noc_clk
// ---------------------------------------------------------------------------
module write_stream_fifo (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         noc_clk,
  input  logic         noc_rst_n,
  input  logic         noc_rst,
  input  logic         noc_wr_kill,
  input  logic         noc_inputs_open,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,
  output logic         in_ready,
  output logic         wr_drained,
  output logic [127:0] m_tdata,
  output logic         m_tvalid,
  output logic         m_tlast,
  input  logic         m_tready,
  output logic         noc_wr_in_packet
);

  function automatic logic [6:0] to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int index = 5; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

  function automatic logic [7:0] count_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int index = 6; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

  // ---------------------------------------------------------------------------
  // Packer side (core_clk)
  // ---------------------------------------------------------------------------
  logic         accept;
  logic         stage_clk;
  logic         stage_valid;
  logic [127:0] stage_data;
  logic         stage_last;
  logic [6:0]   write_ptr;
  logic [6:0]   write_ptr_next;
  logic [6:0]   commit_ptr;
  logic [6:0]   publish_ptr;
  logic [6:0]   publish_next;
  logic [6:0]   publish_gray;
  logic [6:0]   read_gray_sync;
  logic [6:0]   read_ptr_core;
  logic [7:0]   held;
  logic         fits;
  logic [7:0]   pushed;
  logic [7:0]   pushed_next;
  logic [7:0]   accepted_gray_sync;
  logic [7:0]   accepted_core;
  logic         last_clk;
  logic [63:0]  last_bits;

  assign accept         = in_valid & in_ready;
  assign write_ptr_next = write_ptr + {6'd0, stage_valid};
  assign pushed_next    = pushed + {7'd0, accept};
  assign held           = {1'b0, write_ptr - read_ptr_core} + {7'd0, stage_valid};
  assign fits           = accept ? (held <= 8'd62) : (held <= 8'd63);
  assign publish_next   = publish_ptr + {6'd0, publish_ptr != commit_ptr};

  // The write pointer is published only after a packet's last beat is stored,
  // so the port side never starts a packet whose beats are not all in. It then
  // advances one step per cycle, because a packet end can move it by two and
  // its Gray code may change only one bit at a time.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stage_valid   <= 1'b0;
      write_ptr     <= 7'd0;
      commit_ptr    <= 7'd0;
      publish_ptr   <= 7'd0;
      publish_gray  <= 7'd0;
      read_ptr_core <= 7'd0;
      in_ready      <= 1'b0;
      pushed        <= 8'd0;
      accepted_core <= 8'd0;
      wr_drained    <= 1'b0;
    end else begin
      stage_valid   <= accept;
      write_ptr     <= write_ptr_next;
      if (stage_valid && stage_last) begin
        commit_ptr  <= write_ptr_next;
      end
      publish_ptr   <= publish_next;
      publish_gray  <= publish_next ^ (publish_next >> 1);
      read_ptr_core <= to_binary(read_gray_sync);
      in_ready      <= fits;
      pushed        <= pushed_next;
      accepted_core <= count_to_binary(accepted_gray_sync);
      wr_drained    <= pushed_next == accepted_core;
    end
  end

  // Input stage
  clock_gate u_stage_gate (
    .clk         (core_clk),
    .enable      (in_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= in_data;
    stage_last <= in_last;
  end

  // Packet ends beside the macros
  clock_gate u_last_gate (
    .clk         (core_clk),
    .enable      (stage_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (stage_valid) begin
      last_bits[write_ptr[5:0]] <= stage_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  logic         issue;
  logic [6:0]   read_ptr;
  logic [63:0]  read_lo;
  logic [63:0]  read_hi;

  ram_64x64_2clk u_ram_lo (
    .wclk    (core_clk),
    .wrst    (core_rst),
    .rclk    (noc_clk),
    .rrst    (noc_rst),
    .scan_en (scan_en),
    .wen     (stage_valid),
    .waddr   (write_ptr[5:0]),
    .wdata   (stage_data[63:0]),
    .ren     (issue),
    .raddr   (read_ptr[5:0]),
    .rdata   (read_lo)
  );

  ram_64x64_2clk u_ram_hi (
    .wclk    (core_clk),
    .wrst    (core_rst),
    .rclk    (noc_clk),
    .rrst    (noc_rst),
    .scan_en (scan_en),
    .wen     (stage_valid),
    .waddr   (write_ptr[5:0]),
    .wdata   (stage_data[127:64]),
    .ren     (issue),
    .raddr   (read_ptr[5:0]),
    .rdata   (read_hi)
  );

  // ---------------------------------------------------------------------------
  // Port side (noc_clk)
  // ---------------------------------------------------------------------------
  logic [6:0]   publish_gray_sync;
  logic [6:0]   publish_ptr_noc;
  logic [6:0]   read_ptr_next;
  logic [6:0]   read_gray;
  logic         read_last;
  logic         issue_in_packet;
  logic         room;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         load;
  logic         port_valid;
  logic         port_in_packet;
  logic         port_clk;
  logic         shown_transfer;
  logic         transfer;
  logic [7:0]   accepted;
  logic [7:0]   accepted_next;
  logic [7:0]   accepted_gray;

  assign issue            = (publish_ptr_noc != read_ptr) && room
                            && (issue_in_packet || noc_inputs_open);
  assign read_ptr_next    = read_ptr + {6'd0, issue};
  assign accepted_next    = accepted + {7'd0, transfer};
  assign noc_wr_in_packet = port_valid || port_in_packet;

  sync_2ff #(.WIDTH(7)) u_sync_publish (
    .clk (noc_clk),
    .d   (publish_gray),
    .q   (publish_gray_sync)
  );

  sync_2ff #(.WIDTH(7)) u_sync_read (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  sync_2ff #(.WIDTH(8)) u_sync_accepted (
    .clk (core_clk),
    .d   (accepted_gray),
    .q   (accepted_gray_sync)
  );

  always_ff @(posedge noc_clk) begin
    if (noc_rst) begin
      publish_ptr_noc <= 7'd0;
      read_ptr        <= 7'd0;
      read_gray       <= 7'd0;
      issue_in_packet <= 1'b0;
      transfer        <= 1'b0;
      accepted        <= 8'd0;
      accepted_gray   <= 8'd0;
    end else begin
      publish_ptr_noc <= to_binary(publish_gray_sync);
      read_ptr        <= read_ptr_next;
      read_gray       <= read_ptr_next ^ (read_ptr_next >> 1);
      if (issue) begin
        issue_in_packet <= !last_bits[read_ptr[5:0]];
      end
      transfer        <= shown_transfer;
      accepted        <= accepted_next;
      accepted_gray   <= accepted_next ^ (accepted_next >> 1);
    end
  end

  always_ff @(posedge noc_clk) begin
    if (issue) begin
      read_last <= last_bits[read_ptr[5:0]];
    end
  end

  prefetch_buffer #(.WIDTH(129)) u_prefetch (
    .clk       (noc_clk),
    .rst       (noc_rst),
    .scan_en   (scan_en),
    .issue     (issue),
    .room      (room),
    .read_data ({read_last, read_hi, read_lo}),
    .out_valid (head_valid),
    .out_data  ({head_last, head_data}),
    .out_pop   (load)
  );

  // Output register. A new packet is presented only while the input ports are
  // open, so a reset request waits for at most the packet already shown at the
  // port. The noc reset input clears the port's valid at once, before its
  // synchronizer, and the port's handshake counts only a beat that the port
  // shows, so a beat held when that reset falls is neither taken nor counted.
  // The synchronized reset then drops the port.
  assign m_tvalid       = port_valid && noc_rst_n;
  assign shown_transfer = m_tvalid && m_tready;
  assign load           = head_valid && (!port_valid || shown_transfer) && (port_in_packet || noc_inputs_open);

  always_ff @(posedge noc_clk) begin
    if (noc_rst || noc_wr_kill) begin
      port_valid     <= 1'b0;
      port_in_packet <= 1'b0;
    end else begin
      if (load) begin
        port_valid     <= 1'b1;
        port_in_packet <= !head_last;
      end else if (shown_transfer) begin
        port_valid     <= 1'b0;
      end
    end
  end

  clock_gate u_port_gate (
    .clk         (noc_clk),
    .enable      (head_valid | noc_rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (noc_rst) begin
      m_tdata <= 128'd0;
      m_tlast <= 1'b0;
    end else if (load) begin
      m_tdata <= head_data;
      m_tlast <= head_last;
    end
  end

endmodule
