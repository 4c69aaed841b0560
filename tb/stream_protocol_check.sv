// ---------------------------------------------------------------------------
// stream_protocol_check.sv  AXI4-Stream stability checks and router reset rule
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

// VALID_LOW_IN_RESET requires tvalid = 0 at every rising edge while rst_n is
// low, from its fall, as AXI4-Stream and the specification's noc reset
// require of the write port.
module stream_protocol_check #(
  parameter bit VALID_LOW_IN_RESET = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  input  logic         tready
);

  import lintel_tb_pkg::*;

  logic         waiting      = 1'b0;
  logic [127:0] waiting_data = '0;
  logic         waiting_last = 1'b0;
  bit           reset_seen   = 1'b1;
  longint       checked      = 0;
  int           reset_edges  = 0;
  bit           reset_failed = 1'b0;

  // A noc reset clears both ends of the port, so a pending beat may vanish
  always @(negedge rst_n)
    reset_seen = 1'b1;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen = 1'b1;
    if (VALID_LOW_IN_RESET) begin
      if (rst_n === 1'b0) begin
        reset_edges++;
        if (tvalid !== 1'b0 && !reset_failed) begin
          fail($sformatf("%m: tvalid %b at rising edge %0d while rst_n is low, expected 0", tvalid, reset_edges));
          reset_failed = 1'b1;
        end
      end
      else begin
        reset_edges  = 0;
        reset_failed = 1'b0;
      end
    end
    if (waiting && !reset_seen) begin
      checked++;
      if (!tvalid)
        fail($sformatf("%m: tvalid fell before the beat was accepted"));
      else if (tdata != waiting_data || tlast != waiting_last)
        fail($sformatf("%m: beat changed while waiting for tready (%h/%b to %h/%b)",
                       waiting_data, waiting_last, tdata, tlast));
    end
    waiting      = tvalid && !tready && rst_n;
    waiting_data = tdata;
    waiting_last = tlast;
    reset_seen   = !rst_n;
  end

endmodule

// ---------------------------------------------------------------------------
// Router's reset rule
// ---------------------------------------------------------------------------
// From a core reset request until the close bound, the port may be offered
// only the next beat of the unit that the request interrupted, and until
// the ports reopen it may take no beat of another unit. A request at a noc
// edge counts from the next edge. reset_active changes at the edges, so it
// is read between them.
module router_reset_check
  import lintel_tb_pkg::*;
#(
  parameter string PORT = "adj"
) (
  input  logic      clk,
  input  logic      rst_n,
  input  logic      core_rst_n,
  input  int        close_edges,
  input  logic      reset_active,
  input  logic      tvalid,
  input  logic      tready,
  input  beat_tag_t tag
);

  bit        taken        = 0;
  beat_tag_t taken_tag    = NO_TAG;
  bit        requested    = 0;
  realtime   request_time = 0;
  bit        window       = 0;
  bit        failed       = 0;
  int        edges        = 0;
  int        unit         = 0;
  int        next         = 0;
  bit        ended        = 0;
  bit        judge        = 0;
  beat_tag_t judged_tag   = NO_TAG;
  int        judged_edges = 0;

  always @(negedge core_rst_n)
    if (rst_n === 1'b1) begin
      requested    = 1;
      request_time = $realtime;
    end

  always @(negedge rst_n) begin
    requested = 0;
    window    = 0;
    taken     = 0;
  end

  function automatic string beat_text(beat_tag_t beat_tag);
    return $sformatf("beat %0d of unit %0d (%s)", beat_tag.position, beat_tag.unit, unit_name(beat_tag.unit));
  endfunction

  function automatic string expected();
    if (unit == 0)
      return "no beat, since no unit was interrupted";
    if (ended)
      return $sformatf("no beat after the end of unit %0d", unit);
    return $sformatf("beat %0d of unit %0d", next, unit);
  endfunction

  always @(posedge clk) begin
    judge = 0;
    if (rst_n === 1'b1) begin
      // Interrupted unit: the one on the port, or the one whose last beat
      // taken did not end it
      if (requested && $realtime > request_time) begin
        requested = 0;
        window    = 1;
        failed    = 0;
        edges     = 0;
        ended     = 0;
        if (tvalid === 1'b1)
          unit = tag.unit;
        else if (taken && !taken_tag.unit_end)
          unit = taken_tag.unit;
        else
          unit = 0;
        next = (taken && taken_tag.unit == unit) ? taken_tag.position + 1 : 0;
      end

      if (window) begin
        edges++;
        if (edges <= close_edges && tvalid === 1'b1 && !failed
            && (unit == 0 || ended || tag.unit != unit || tag.position != next)) begin
          fail($sformatf("%s: %s offered %0d edges after the core reset request, expected %s", PORT,
                         beat_text(tag), edges, expected()));
          failed = 1;
        end
        if (tvalid === 1'b1 && tready === 1'b1) begin
          if (unit != 0 && tag.unit == unit) begin
            next  = tag.position + 1;
            ended = tag.unit_end;
          end
          else if (!failed) begin
            judge        = 1;
            judged_tag   = tag;
            judged_edges = edges;
          end
        end
      end

      if (tvalid === 1'b1 && tready === 1'b1) begin
        taken     = 1;
        taken_tag = tag;
      end
    end
  end

  always @(negedge clk) begin
    if (judge && reset_active) begin
      fail($sformatf("%s: %s taken %0d edges after the core reset request, before the ports reopened, expected %s",
                     PORT, beat_text(judged_tag), judged_edges, expected()));
      failed = 1;
    end
    judge = 0;
    if (window && edges >= close_edges && !reset_active)
      window = 0;
  end

endmodule
