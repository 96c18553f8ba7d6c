// ============================================================================
// ame_pkg.sv : shared sizes and codes of the extractor
// ============================================================================
package ame_pkg;

  // sizing
  localparam int KW_COUNT     = 8;
  localparam int LANES        = 32;
  localparam int FLOWS        = 256;

  // protocol hints
  localparam logic [2:0] HINT_NONE    = 3'd0;
  localparam logic [2:0] HINT_HTTP    = 3'd1;
  localparam logic [2:0] HINT_TLS     = 3'd2;
  localparam logic [2:0] HINT_DNS_UDP = 3'd3;
  localparam logic [2:0] HINT_DNS_TCP = 3'd4;

  // record field types
  localparam logic [3:0] FIELD_DNS_QNAME   = 4'd1;
  localparam logic [3:0] FIELD_TLS_SNI     = 4'd2;
  localparam logic [3:0] FIELD_HTTP_METHOD = 4'd3;
  localparam logic [3:0] FIELD_HTTP_TARGET = 4'd4;
  localparam logic [3:0] FIELD_HTTP_HOST   = 4'd5;
  localparam logic [3:0] FIELD_HTTP_STATUS = 4'd6;

  // engine buffers
  localparam int SEGMENT_SLOTS = 9;
  localparam int SEGMENT_BITS  = 4;
  localparam int BEAT_SLOTS    = 16;
  localparam int BEAT_BITS     = 4;
  localparam int WALKER_EVENTS = 4;
  localparam int QUEUE_SLOTS   = 16;
  localparam int RECORD_SLOTS  = 4;

  // parse units
  localparam int         UNITS     = 5;
  localparam int         READERS   = 4;
  localparam logic [2:0] UNIT_DNS0 = 3'd0;
  localparam logic [2:0] UNIT_TLS  = 3'd3;
  localparam logic [2:0] UNIT_HTTP = 3'd4;
  localparam logic [2:0] UNIT_NONE = 3'd7;

  // store words
  localparam int CONTEXT_BITS = 128;
  localparam int CAPTURE_BITS = 256;
  localparam int STATE_BITS   = 52;

  // flow context word, one per flow in the context store
  typedef struct packed {
    logic [STATE_BITS-1:0] state;
    logic [23:0]           tail;
    logic [16:0]           offset;
    logic [2:0]            hint;
    logic [31:0]           expected;
  } context_t;

  // segment as seen by a parse unit
  typedef struct packed {
    logic                    ready;
    logic                    udp;
    logic                    dir;
    logic                    fresh;
    logic [SEGMENT_BITS-1:0] origin;
    logic [16:0]             start;
    logic [STATE_BITS-1:0]   state;
  } unit_view_t;

  // segment as seen by the record builder
  typedef struct packed {
    logic                  valid;
    logic                  ready;
    logic                  received;
    logic                  finished;
    logic                  udp;
    logic                  fresh;
    logic [2:0]            unit;
    logic [7:0]            flow;
    logic                  dir;
    logic [31:0]           seq;
    logic [11:0]           length;
  } build_view_t;

  // field event from a parse unit to the record builder, applied in the
  // order open, close, drop, finish; a close with drop cuts the field at its
  // last byte, so only records decided at or before it leave, none as last
  typedef struct packed {
    logic        open;
    logic        close;
    logic        drop;
    logic        finish;
    logic        bad;
    logic [2:0]  kind;
    logic        cont;
    logic [16:0] prior;
    logic [10:0] start;
    logic [11:0] last;
    logic        trunc;
    logic [6:0]  passed;
    logic [10:0] prev_length;
    logic        prev_dir;
  } field_event_t;

  // beat read from the shared beat buffer
  typedef struct packed {
    logic                    last;
    logic [5:0]              count;
    logic [5:0]              index;
    logic [SEGMENT_BITS-1:0] segment;
    logic [255:0]            data;
  } beat_t;

  // delimiter and keyword hits of one beat for the HTTP scanner; lanes that
  // look back past a segment's first byte are completed by the scanner
  typedef struct packed {
    logic        last;
    logic [5:0]  count;
    logic [3:0]  status_low;
    logic [3:0]  method_low;
    logic [3:1]  colon_low;
    logic        host_last;
    logic [4:0]  lf_tail;
    logic [31:0] header_end;
    logic [31:0] host_colon;
    logic [31:0] cr;
    logic [31:0] sp;
  } hits_t;

endpackage
