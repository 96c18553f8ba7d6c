// ============================================================================
// ame_top.sv : application metadata extractor, four engines and shared top
// ============================================================================
module ame_top
  import ame_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // ingress lane 0
  input  logic [255:0] lane0_tdata,
  input  logic [31:0]  lane0_tkeep,
  input  logic         lane0_tlast,
  input  logic [7:0]   lane0_flow,
  input  logic         lane0_dir,
  input  logic [31:0]  lane0_seq,
  input  logic [2:0]   lane0_hint,
  input  logic         lane0_tvalid,
  output logic         lane0_tready,

  // ingress lane 1
  input  logic [255:0] lane1_tdata,
  input  logic [31:0]  lane1_tkeep,
  input  logic         lane1_tlast,
  input  logic [7:0]   lane1_flow,
  input  logic         lane1_dir,
  input  logic [31:0]  lane1_seq,
  input  logic [2:0]   lane1_hint,
  input  logic         lane1_tvalid,
  output logic         lane1_tready,

  // ingress lane 2
  input  logic [255:0] lane2_tdata,
  input  logic [31:0]  lane2_tkeep,
  input  logic         lane2_tlast,
  input  logic [7:0]   lane2_flow,
  input  logic         lane2_dir,
  input  logic [31:0]  lane2_seq,
  input  logic [2:0]   lane2_hint,
  input  logic         lane2_tvalid,
  output logic         lane2_tready,

  // ingress lane 3
  input  logic [255:0] lane3_tdata,
  input  logic [31:0]  lane3_tkeep,
  input  logic         lane3_tlast,
  input  logic [7:0]   lane3_flow,
  input  logic         lane3_dir,
  input  logic [31:0]  lane3_seq,
  input  logic [2:0]   lane3_hint,
  input  logic         lane3_tvalid,
  output logic         lane3_tready,

  // record export
  output logic [511:0] exp_tdata,
  output logic         exp_tvalid,
  input  logic         exp_tready,

  // AHB-Lite registers
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================
  logic                  core_reset_sync_n;
  logic [3:0]            lane_sync_n;
  logic [3:0]            lane_stage_n;
  logic [3:0]            lane_reset_n;
  logic [3:0]            engine_reset_n;
  logic                  export_sync_n;
  logic                  export_reset_n;
  logic                  merger_reset_n;
  logic                  merger_checks_on;
  logic                  register_reset_n;
  logic                  fabric_reset_sync_n;
  logic                  fabric_reset_stage_n;
  logic                  fabric_reset_n;

  logic [3:0][255:0]     engine_tdata;
  logic [3:0][31:0]      engine_tkeep;
  logic [3:0]            engine_tlast;
  logic [3:0][7:0]       engine_flow;
  logic [3:0]            engine_dir;
  logic [3:0][31:0]      engine_seq;
  logic [3:0][2:0]       engine_hint;
  logic [3:0]            engine_tvalid;
  logic [3:0]            engine_tready;

  logic [3:0][191:0]     rec_tdata;
  logic [3:0]            rec_tlast;
  logic [3:0]            rec_tvalid;
  logic [3:0]            rec_tready;
  logic [3:0][191:0]     merger_tdata;
  logic [3:0]            merger_tlast;
  logic [3:0]            merger_tvalid;
  logic [3:0]            merger_tready;
  logic [3:0][7:0]       engine_events;

  logic                  cfg_valid;
  logic [5:0]            cfg_addr;
  logic [31:0]           cfg_data;
  logic [3:0]            engine_cfg_valid;
  logic [3:0][5:0]       engine_cfg_addr;
  logic [3:0][31:0]      engine_cfg_data;

  logic [3:0]            slice_tready;
  logic                  table_mark;
  logic [3:0]            lane_wait;
  logic                  export_valid;
  logic                  slave_ready;
  logic                  slave_response;

  logic                  merged_valid;
  logic [351:0]          merged_data;
  logic [31:0]           merged_stamp;
  logic                  merged_ready;
  logic                  fifo_valid;
  logic                  fifo_room;
  logic [415:0]          export_data;
  logic                  exported;

  // Record bits 511:352 are zero by the record format, so bank 3 and the top
  // of bank 2 are written with zero and their read data is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [511:0]          fifo_data;
  logic [7:0]            top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                  request;
  logic [9:0]            held_address;
  logic                  held_write;
  logic [31:0]           held_write_data;
  logic                  acknowledge;
  logic [31:0]           read_data;

  // ==========================================================================
  // Resets
  // ==========================================================================
  ame_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_reset_sync_n)
  );

  // Reset tree
  // Each region takes its own copy of the synchronized reset, so that every
  // reset wire across the die runs from one flop to the next and has a cycle
  // of its own. Every copy sits at the same depth, so all regions leave reset
  // on the same edge.
  ame_reset_copy u_lane0_reset (
    .clk         (core_clk),
    .sync_rst_n  (core_reset_sync_n),
    .test_mode   (test_mode),
    .copy_rst_n  (lane_sync_n[0]),
    .stage_rst_n (lane_stage_n[0]),
    .rst_n       (lane_reset_n[0]),
    .checks_on   ()
  );

  ame_reset_copy u_lane1_reset (
    .clk         (core_clk),
    .sync_rst_n  (core_reset_sync_n),
    .test_mode   (test_mode),
    .copy_rst_n  (lane_sync_n[1]),
    .stage_rst_n (lane_stage_n[1]),
    .rst_n       (lane_reset_n[1]),
    .checks_on   ()
  );

  ame_reset_copy u_lane2_reset (
    .clk         (core_clk),
    .sync_rst_n  (core_reset_sync_n),
    .test_mode   (test_mode),
    .copy_rst_n  (lane_sync_n[2]),
    .stage_rst_n (lane_stage_n[2]),
    .rst_n       (lane_reset_n[2]),
    .checks_on   ()
  );

  ame_reset_copy u_lane3_reset (
    .clk         (core_clk),
    .sync_rst_n  (core_reset_sync_n),
    .test_mode   (test_mode),
    .copy_rst_n  (lane_sync_n[3]),
    .stage_rst_n (lane_stage_n[3]),
    .rst_n       (lane_reset_n[3]),
    .checks_on   ()
  );

  ame_reset_copy u_export_reset (
    .clk         (core_clk),
    .sync_rst_n  (core_reset_sync_n),
    .test_mode   (test_mode),
    .copy_rst_n  (export_sync_n),
    .stage_rst_n (),
    .rst_n       (export_reset_n),
    .checks_on   ()
  );

  ame_reset_copy u_merger_reset (
    .clk         (core_clk),
    .sync_rst_n  (core_reset_sync_n),
    .test_mode   (test_mode),
    .copy_rst_n  (),
    .stage_rst_n (),
    .rst_n       (merger_reset_n),
    .checks_on   (merger_checks_on)
  );

  ame_reset_copy u_register_reset (
    .clk         (core_clk),
    .sync_rst_n  (core_reset_sync_n),
    .test_mode   (test_mode),
    .copy_rst_n  (),
    .stage_rst_n (),
    .rst_n       (register_reset_n),
    .checks_on   ()
  );

  // Each engine's reset register takes its lane's stage, so the engines
  // and the top leave reset on the same edge. It is kept apart from the
  // lane's own reset register, which has the same input, because the two
  // stand at opposite edges of the engine.
  for (genvar e = 0; e < 4; e++) begin : g_engine_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      engine_reset_n[e] <= lane_stage_n[e];
    end
  end

  // The fabric reset passes two more flops before it fans out, so an
  // asynchronous assertion reaches every synchronous flop on the same edge.
  ame_reset_sync u_fabric_reset_sync (
    .clk         (fabric_clk),
    .async_rst_n (fabric_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (fabric_reset_sync_n)
  );

  always_ff @(posedge fabric_clk) begin
    fabric_reset_stage_n <= fabric_reset_sync_n;
    fabric_reset_n       <= fabric_reset_stage_n;
  end

  // ==========================================================================
  // Port handshakes in reset
  // ==========================================================================
  // The port registers see a reset two cycles after the region's copy
  // (core) or the synchronizer (fabric) falls. Until then the handshakes are
  // forced idle from the region's copy and from the pin itself. The fabric
  // side uses the pin because a transfer may start in the first cycle after
  // it rises, when the slave registers already hold their idle values.
  assign lane0_tready  = slice_tready[0] & lane_sync_n[0];
  assign lane1_tready  = slice_tready[1] & lane_sync_n[1];
  assign lane2_tready  = slice_tready[2] & lane_sync_n[2];
  assign lane3_tready  = slice_tready[3] & lane_sync_n[3];
  assign exp_tvalid    = export_valid & export_sync_n;
  assign ahb_hreadyout = slave_ready | ~fabric_rst_n;
  assign ahb_hresp     = slave_response & fabric_rst_n;

  // ==========================================================================
  // Ingress slices
  // ==========================================================================
  ame_ingress_slice u_ingress0 (
    .clk        (core_clk),
    .rst_n      (lane_reset_n[0]),
    .in_tdata   (lane0_tdata),
    .in_tkeep   (lane0_tkeep),
    .in_tlast   (lane0_tlast),
    .in_flow    (lane0_flow),
    .in_dir     (lane0_dir),
    .in_seq     (lane0_seq),
    .in_hint    (lane0_hint),
    .in_tvalid  (lane0_tvalid),
    .in_tready  (slice_tready[0]),
    .out_tdata  (engine_tdata[0]),
    .out_tkeep  (engine_tkeep[0]),
    .out_tlast  (engine_tlast[0]),
    .out_flow   (engine_flow[0]),
    .out_dir    (engine_dir[0]),
    .out_seq    (engine_seq[0]),
    .out_hint   (engine_hint[0]),
    .out_tvalid (engine_tvalid[0]),
    .out_tready (engine_tready[0]),
    .table_mark (table_mark),
    .table_wait (lane_wait[0])
  );

  ame_ingress_slice u_ingress1 (
    .clk        (core_clk),
    .rst_n      (lane_reset_n[1]),
    .in_tdata   (lane1_tdata),
    .in_tkeep   (lane1_tkeep),
    .in_tlast   (lane1_tlast),
    .in_flow    (lane1_flow),
    .in_dir     (lane1_dir),
    .in_seq     (lane1_seq),
    .in_hint    (lane1_hint),
    .in_tvalid  (lane1_tvalid),
    .in_tready  (slice_tready[1]),
    .out_tdata  (engine_tdata[1]),
    .out_tkeep  (engine_tkeep[1]),
    .out_tlast  (engine_tlast[1]),
    .out_flow   (engine_flow[1]),
    .out_dir    (engine_dir[1]),
    .out_seq    (engine_seq[1]),
    .out_hint   (engine_hint[1]),
    .out_tvalid (engine_tvalid[1]),
    .out_tready (engine_tready[1]),
    .table_mark (table_mark),
    .table_wait (lane_wait[1])
  );

  ame_ingress_slice u_ingress2 (
    .clk        (core_clk),
    .rst_n      (lane_reset_n[2]),
    .in_tdata   (lane2_tdata),
    .in_tkeep   (lane2_tkeep),
    .in_tlast   (lane2_tlast),
    .in_flow    (lane2_flow),
    .in_dir     (lane2_dir),
    .in_seq     (lane2_seq),
    .in_hint    (lane2_hint),
    .in_tvalid  (lane2_tvalid),
    .in_tready  (slice_tready[2]),
    .out_tdata  (engine_tdata[2]),
    .out_tkeep  (engine_tkeep[2]),
    .out_tlast  (engine_tlast[2]),
    .out_flow   (engine_flow[2]),
    .out_dir    (engine_dir[2]),
    .out_seq    (engine_seq[2]),
    .out_hint   (engine_hint[2]),
    .out_tvalid (engine_tvalid[2]),
    .out_tready (engine_tready[2]),
    .table_mark (table_mark),
    .table_wait (lane_wait[2])
  );

  ame_ingress_slice u_ingress3 (
    .clk        (core_clk),
    .rst_n      (lane_reset_n[3]),
    .in_tdata   (lane3_tdata),
    .in_tkeep   (lane3_tkeep),
    .in_tlast   (lane3_tlast),
    .in_flow    (lane3_flow),
    .in_dir     (lane3_dir),
    .in_seq     (lane3_seq),
    .in_hint    (lane3_hint),
    .in_tvalid  (lane3_tvalid),
    .in_tready  (slice_tready[3]),
    .out_tdata  (engine_tdata[3]),
    .out_tkeep  (engine_tkeep[3]),
    .out_tlast  (engine_tlast[3]),
    .out_flow   (engine_flow[3]),
    .out_dir    (engine_dir[3]),
    .out_seq    (engine_seq[3]),
    .out_hint   (engine_hint[3]),
    .out_tvalid (engine_tvalid[3]),
    .out_tready (engine_tready[3]),
    .table_mark (table_mark),
    .table_wait (lane_wait[3])
  );

  // ==========================================================================
  // Configuration stages
  // ==========================================================================
  // The table register at the west end lies up to 600 um from an engine's
  // configuration pins, so the broadcast is registered once more beside
  // each engine. The core registers count the extra cycle in the access.
  for (genvar e = 0; e < 4; e++) begin : g_config
    ame_config_stage u_stage (
      .clk       (core_clk),
      .in_valid  (cfg_valid),
      .in_addr   (cfg_addr),
      .in_data   (cfg_data),
      .out_valid (engine_cfg_valid[e]),
      .out_addr  (engine_cfg_addr[e]),
      .out_data  (engine_cfg_data[e])
    );
  end

  // ==========================================================================
  // Engines
  // ==========================================================================
  ame_engine u_engine0 (
    .core_clk   (core_clk),
    .core_rst_n (engine_reset_n[0]),
    .in_tdata   (engine_tdata[0]),
    .in_tkeep   (engine_tkeep[0]),
    .in_tlast   (engine_tlast[0]),
    .in_flow    (engine_flow[0]),
    .in_dir     (engine_dir[0]),
    .in_seq     (engine_seq[0]),
    .in_hint    (engine_hint[0]),
    .in_tvalid  (engine_tvalid[0]),
    .in_tready  (engine_tready[0]),
    .rec_tdata  (rec_tdata[0]),
    .rec_tlast  (rec_tlast[0]),
    .rec_tvalid (rec_tvalid[0]),
    .rec_tready (rec_tready[0]),
    .cfg_valid  (engine_cfg_valid[0]),
    .cfg_addr   (engine_cfg_addr[0]),
    .cfg_data   (engine_cfg_data[0]),
    .evt_pulse  (engine_events[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  ame_engine u_engine1 (
    .core_clk   (core_clk),
    .core_rst_n (engine_reset_n[1]),
    .in_tdata   (engine_tdata[1]),
    .in_tkeep   (engine_tkeep[1]),
    .in_tlast   (engine_tlast[1]),
    .in_flow    (engine_flow[1]),
    .in_dir     (engine_dir[1]),
    .in_seq     (engine_seq[1]),
    .in_hint    (engine_hint[1]),
    .in_tvalid  (engine_tvalid[1]),
    .in_tready  (engine_tready[1]),
    .rec_tdata  (rec_tdata[1]),
    .rec_tlast  (rec_tlast[1]),
    .rec_tvalid (rec_tvalid[1]),
    .rec_tready (rec_tready[1]),
    .cfg_valid  (engine_cfg_valid[1]),
    .cfg_addr   (engine_cfg_addr[1]),
    .cfg_data   (engine_cfg_data[1]),
    .evt_pulse  (engine_events[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  ame_engine u_engine2 (
    .core_clk   (core_clk),
    .core_rst_n (engine_reset_n[2]),
    .in_tdata   (engine_tdata[2]),
    .in_tkeep   (engine_tkeep[2]),
    .in_tlast   (engine_tlast[2]),
    .in_flow    (engine_flow[2]),
    .in_dir     (engine_dir[2]),
    .in_seq     (engine_seq[2]),
    .in_hint    (engine_hint[2]),
    .in_tvalid  (engine_tvalid[2]),
    .in_tready  (engine_tready[2]),
    .rec_tdata  (rec_tdata[2]),
    .rec_tlast  (rec_tlast[2]),
    .rec_tvalid (rec_tvalid[2]),
    .rec_tready (rec_tready[2]),
    .cfg_valid  (engine_cfg_valid[2]),
    .cfg_addr   (engine_cfg_addr[2]),
    .cfg_data   (engine_cfg_data[2]),
    .evt_pulse  (engine_events[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  ame_engine u_engine3 (
    .core_clk   (core_clk),
    .core_rst_n (engine_reset_n[3]),
    .in_tdata   (engine_tdata[3]),
    .in_tkeep   (engine_tkeep[3]),
    .in_tlast   (engine_tlast[3]),
    .in_flow    (engine_flow[3]),
    .in_dir     (engine_dir[3]),
    .in_seq     (engine_seq[3]),
    .in_hint    (engine_hint[3]),
    .in_tvalid  (engine_tvalid[3]),
    .in_tready  (engine_tready[3]),
    .rec_tdata  (rec_tdata[3]),
    .rec_tlast  (rec_tlast[3]),
    .rec_tvalid (rec_tvalid[3]),
    .rec_tready (rec_tready[3]),
    .cfg_valid  (engine_cfg_valid[3]),
    .cfg_addr   (engine_cfg_addr[3]),
    .cfg_data   (engine_cfg_data[3]),
    .evt_pulse  (engine_events[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  // ==========================================================================
  // Record merger, FIFO and export
  // ==========================================================================
  // Record stages on engines 0 and 1
  // The record pins of engines 0 and 1 lie about 600 and 450 um from the
  // merger column, too far for rec_tready inside the engine's share of the
  // period, so their record ports are registered once more on the way.
  for (genvar e = 0; e < 2; e++) begin : g_record
    ame_record_stage #(
      .WIDTH (193)
    ) u_stage (
      .clk       (core_clk),
      .rst_n     (merger_reset_n),
      .in_valid  (rec_tvalid[e]),
      .in_data   ({rec_tlast[e], rec_tdata[e]}),
      .in_ready  (rec_tready[e]),
      .out_valid (merger_tvalid[e]),
      .out_data  ({merger_tlast[e], merger_tdata[e]}),
      .out_ready (merger_tready[e])
    );
  end

  assign merger_tdata[3:2]  = rec_tdata[3:2];
  assign merger_tlast[3:2]  = rec_tlast[3:2];
  assign merger_tvalid[3:2] = rec_tvalid[3:2];
  assign rec_tready[3:2]    = merger_tready[3:2];

  ame_merger u_merger (
    .clk         (core_clk),
    .rst_n       (merger_reset_n),
    .checks_on   (merger_checks_on),
    .rec_tdata   (merger_tdata),
    .rec_tlast   (merger_tlast),
    .rec_tvalid  (merger_tvalid),
    .rec_tready  (merger_tready),
    .write_valid (merged_valid),
    .write_data  (merged_data),
    .write_stamp (merged_stamp),
    .write_ready (merged_ready)
  );

  ame_record_fifo u_record_fifo (
    .clk         (core_clk),
    .rst_n       (merger_reset_n),
    .checks_on   (merger_checks_on),
    .write_valid (merged_valid),
    .write_data  ({96'd0, merged_stamp, 32'd0, merged_data}),
    .write_ready (merged_ready),
    .read_room   (fifo_room),
    .read_valid  (fifo_valid),
    .read_data   (fifo_data)
  );

  ame_export_slice #(
    .WIDTH (416)
  ) u_export_slice (
    .clk       (core_clk),
    .rst_n     (export_reset_n),
    .in_valid  (fifo_valid),
    .in_data   (fifo_data[415:0]),
    .in_ready  (fifo_room),
    .out_valid (export_valid),
    .out_data  (export_data),
    .out_ready (exp_tready),
    .exported  (exported)
  );

  assign exp_tdata = {96'd0, export_data};

  // ==========================================================================
  // Registers and crossing
  // ==========================================================================
  ame_ahb_regs u_ahb_regs (
    .clk             (fabric_clk),
    .rst_n           (fabric_reset_n),
    .reset_sync_n    (fabric_reset_sync_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (slave_ready),
    .ahb_hresp       (slave_response),
    .ahb_hrdata      (ahb_hrdata),
    .core_rst_n      (register_reset_n),
    .request         (request),
    .held_address    (held_address),
    .held_write      (held_write),
    .held_write_data (held_write_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  ame_core_regs u_core_regs (
    .clk             (core_clk),
    .rst_n           (register_reset_n),
    .fabric_rst_n    (fabric_reset_n),
    .request         (request),
    .held_address    (held_address),
    .held_write      (held_write),
    .held_write_data (held_write_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .engine_events   (engine_events),
    .exported        (exported),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .table_mark      (table_mark),
    .lanes_clear     (lane_wait == 4'd0)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The top's own chains 32 to 39 are stitched in the layout.
  assign top_scan_in     = scan_in[39:32];
  assign scan_out[39:32] = 8'd0;

endmodule
