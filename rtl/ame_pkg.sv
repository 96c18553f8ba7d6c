// ============================================================================
// ame_pkg.sv : shared sizes and codes of the extractor
// ============================================================================
package ame_pkg;

  // sizing
  localparam int KW_COUNT     = 16;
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

endpackage
