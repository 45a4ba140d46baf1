// Spine

module kanoite_spine
  import kanoite_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              in_valid,
  input  logic [511:0]                      in_data,
  output logic                              in_ready,

  output logic                              rsp_valid,
  output logic [63:0]                       rsp_data,
  input  logic                              rsp_ready,

  input  logic                              scan_en,
  input  logic [SPINE_CHAINS-1:0]           scan_in,
  output logic [SPINE_CHAINS-1:0]           scan_out,

  output logic [PLANES-1:0]                 plane_rst_n,
  output logic [PLANES-1:0]                 lkp_valid,
  output logic [PLANES-1:0][DEST_BITS-1:0]  lkp_dest,
  input  logic [PLANES-1:0][63:0]           lkp_counts,
  input  logic [PLANES-1:0][3:0]            lkp_reach,
  output logic [PLANES-1:0]                 gnt_valid,
  output logic [PLANES-1:0]                 gnt_hit,
  output logic [PLANES-1:0][1:0]            gnt_link,
  output logic [PLANES-1:0]                 gnt_halve,
  output logic [PLANES-1:0][511:0]          cel_data,
  input  logic [PLANES-1:0][PLANE_LINKS-1:0] que_free,
  output logic [PLANES-1:0]                 cfg_valid,
  output logic                              cfg_write,
  output logic [11:0]                       cfg_addr,
  output logic [15:0]                       cfg_wdata,
  input  logic [PLANES-1:0]                 cfg_ack,
  input  logic [PLANES-1:0][15:0]           cfg_rdata
);

  // The flow stitches the spine chains between these ports, so the RTL
  // reads no scan input and drives every scan output with 0.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SPINE_CHAINS-1:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = '0;

  // synchronize the reset
  logic       reset_sync_n;
  logic       rst_spine;
  logic       walk_write;
  logic [5:0] walk_row;
  logic       walk_done;

  kanoite_spine_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_sync_n (reset_sync_n),
    .rst_spine    (rst_spine),
    .plane_rst_n  (plane_rst_n),
    .walk_write   (walk_write),
    .walk_row     (walk_row),
    .walk_done    (walk_done)
  );

  // take cells in
  logic                 stall;
  logic                 config_done;
  logic                 response_full;
  logic [511:0]         ingress_data;
  logic                 data_waiting;
  logic                 config_waiting;
  logic [DEST_BITS-1:0] cell_dest;
  logic                 issue;
  logic                 drop_range;

  kanoite_ingress u_ingress (
    .clk            (clk),
    .rst_spine      (rst_spine),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .reset_sync_n   (reset_sync_n),
    .walk_done      (walk_done),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .stall          (stall),
    .config_done    (config_done),
    .response_full  (response_full),
    .ingress_data   (ingress_data),
    .data_waiting   (data_waiting),
    .config_waiting (config_waiting),
    .cell_dest      (cell_dest),
    .issue          (issue),
    .drop_range     (drop_range),
    .lkp_valid      (lkp_valid),
    .lkp_dest       (lkp_dest)
  );

  // number the cells
  logic [15:0] lookup_number;

  kanoite_sequence u_sequence (
    .clk          (clk),
    .rst_spine    (rst_spine),
    .walk_write   (walk_write),
    .walk_row     (walk_row),
    .data_waiting (data_waiting),
    .cell_dest    (cell_dest),
    .issue        (issue),
    .number       (lookup_number)
  );

  // track the cells in flight
  logic                  grant_leave;
  logic                  lookup_valid;
  logic [15:0]           lookup_older;
  logic                  lookup_ahead;
  logic [3:0]            stage_index;
  logic [15:0]           stage_older;
  logic [LINKS-1:0][2:0] stage_older_count;
  logic                  stage_halve;
  logic                  select_done;
  logic [3:0]            select_index;
  logic                  select_taken;
  logic [3:0]            select_link;
  logic                  select_halve;
  logic                  quiet;

  kanoite_inflight u_inflight (
    .clk               (clk),
    .rst_spine         (rst_spine),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .issue             (issue),
    .cell_dest         (cell_dest),
    .grant_leave       (grant_leave),
    .lookup_valid      (lookup_valid),
    .lookup_older      (lookup_older),
    .lookup_ahead      (lookup_ahead),
    .stage_index       (stage_index),
    .stage_older       (stage_older),
    .stage_older_count (stage_older_count),
    .stage_halve       (stage_halve),
    .select_done       (select_done),
    .select_index      (select_index),
    .select_taken      (select_taken),
    .select_link       (select_link),
    .select_halve      (select_halve),
    .quiet             (quiet)
  );

  // rank and select the links
  logic             line_valid;
  logic [15:0]      stage_number;
  logic [LINKS-1:0] free;
  logic [LINKS-1:0] take;
  logic [15:0]      hold_limit;
  logic             drop_reach;
  logic             drop_hold;
  logic             grant_hit;
  logic [1:0]       grant_plane;

  kanoite_rank u_rank (
    .clk               (clk),
    .rst_spine         (rst_spine),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lkp_counts        (lkp_counts),
    .lkp_reach         (lkp_reach),
    .lookup_valid      (lookup_valid),
    .lookup_older      (lookup_older),
    .lookup_ahead      (lookup_ahead),
    .lookup_number     (lookup_number),
    .line_valid        (line_valid),
    .stage_index       (stage_index),
    .stage_older       (stage_older),
    .stage_older_count (stage_older_count),
    .stage_halve       (stage_halve),
    .stage_number      (stage_number),
    .free              (free),
    .take              (take),
    .hold_limit        (hold_limit),
    .stall             (stall),
    .select_done       (select_done),
    .select_index      (select_index),
    .select_taken      (select_taken),
    .select_link       (select_link),
    .select_halve      (select_halve),
    .drop_reach        (drop_reach),
    .drop_hold         (drop_hold),
    .grant_leave       (grant_leave),
    .grant_hit         (grant_hit),
    .grant_plane       (grant_plane),
    .gnt_valid         (gnt_valid),
    .gnt_hit           (gnt_hit),
    .gnt_link          (gnt_link),
    .gnt_halve         (gnt_halve)
  );

  // carry the cells to the grant
  kanoite_delay_line u_delay_line (
    .clk          (clk),
    .rst_spine    (rst_spine),
    .scan_en      (scan_en),
    .ingress_data (ingress_data),
    .issue        (issue),
    .advance      (~stall),
    .line_valid   (line_valid),
    .stage_number (stage_number),
    .stage_hit    (select_done & select_taken),
    .grant_hit    (grant_hit),
    .grant_plane  (grant_plane),
    .cel_data     (cel_data)
  );

  // count the free queue rows
  kanoite_queue_credit u_queue_credit (
    .clk       (clk),
    .rst_spine (rst_spine),
    .rst_n     (rst_n),
    .que_free  (que_free),
    .take      (take),
    .free      (free)
  );

  // run configuration commands
  logic [BEATS-1:1]       command_present;
  logic [BEATS-1:1]       command_write;
  logic [BEATS-1:1][15:0] command_address;
  logic [BEATS-1:1][15:0] command_data;

  for (genvar b = 1; b < BEATS; b++) begin : gen_command
    assign command_present[b] = ingress_data[64 * b + 63];
    assign command_write[b] = ingress_data[64 * b + 62];
    assign command_address[b] = ingress_data[64 * b + 32 +: 16];
    assign command_data[b] = ingress_data[64 * b +: 16];
  end

  kanoite_config u_config (
    .clk             (clk),
    .rst_spine       (rst_spine),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .config_waiting  (config_waiting),
    .command_present (command_present),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .tag             (ingress_data[47:32]),
    .quiet           (quiet),
    .config_done     (config_done),
    .drop_range      (drop_range),
    .drop_reach      (drop_reach),
    .drop_hold       (drop_hold),
    .hold_limit      (hold_limit),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .rsp_ready       (rsp_ready),
    .response_full   (response_full)
  );

  // check that a register access comes two edges or more after the last grant
  assert property (@(posedge clk) disable iff (!rst_n || rst_spine) |cfg_valid |-> !gnt_valid[0] && !$past(gnt_valid[0]));

endmodule
