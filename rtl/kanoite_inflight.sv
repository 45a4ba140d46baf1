// In-flight table

module kanoite_inflight
  import kanoite_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_spine,
  // pin reset, read by the assertions only
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  issue,
  input  logic [DEST_BITS-1:0]  cell_dest,
  input  logic                  grant_leave,

  output logic                  lookup_valid,
  output logic [15:0]           lookup_older,
  output logic                  lookup_ahead,

  // index of the cell entering rank stage 1, read by the assertions only
  input  logic [3:0]            stage_index,
  input  logic [15:0]           stage_older,
  output logic [LINKS-1:0][2:0] stage_older_count,
  output logic                  stage_halve,

  input  logic                  select_done,
  input  logic [3:0]            select_index,
  input  logic                  select_taken,
  input  logic [3:0]            select_link,
  input  logic                  select_halve,

  output logic                  quiet
);

  localparam int ENTRIES = 16;

  logic [3:0]                          issue_index;
  logic [3:0]                          grant_index;
  logic [1:0]                          grant_recent;

  logic [ENTRIES-1:0][DEST_BITS-1:0]   entry_dest;
  logic [ENTRIES-1:0]                  entry_taken;
  logic [ENTRIES-1:0][3:0]             entry_link;
  logic [ENTRIES-1:0]                  entry_halve;

  logic [1:0]                          early_valid;
  logic [1:0][3:0]                     early_index;
  logic [1:0][DEST_BITS-1:0]           early_dest;
  logic [2:0]                          late_valid;
  logic [2:0][15:0]                    late_older;
  logic [2:0]                          late_ahead;

  logic [3:0]                          window_start;
  logic [3:0]                          window_end;
  logic                                window_open;
  logic [ENTRIES-1:0]                  window;
  logic [ENTRIES-1:0]                  same_dest;

  // Issue index of each cell, and the grants that have left the spine. At
  // most 7 issued cells are ahead of the grant registers (delay-line stages
  // 1 to 7) and at most 5 ahead of rank stage 1. A cell reads the table as it
  // enters stage 1, so the oldest entry it reads is at most 6 issues older
  // than itself and 11 older than the newest. An entry is rewritten 16
  // issues on, after its last reader.
  always_ff @(posedge clk) begin
    if (rst_spine) begin
      issue_index <= '0;
      grant_index <= '0;
      grant_recent <= '0;
    end else begin
      issue_index <= issue_index + 4'(issue);
      grant_index <= grant_index + 4'(grant_leave);
      grant_recent <= {grant_recent[0], grant_leave};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || rst_spine) 4'(issue_index - grant_index) <= 4'd7);
  assert property (@(posedge clk) disable iff (!rst_n || rst_spine) 4'(issue_index - stage_index) <= 4'd5);

  // A grant stays in flight for two edges after it leaves, until the planes
  // have written its count back.
  assign quiet = (issue_index == grant_index) & ~|grant_recent;

  // Table writes, one clock gate for each field group of an entry. The
  // destination is written at issue, the rest when the cell leaves stage 2.
  for (genvar k = 0; k < ENTRIES; k++) begin : gen_entry
    logic                 issue_clk;
    logic                 select_clk;
    logic [DEST_BITS-1:0] dest;
    logic                 taken;
    logic [3:0]           link;
    logic                 halve;

    kanoite_clock_gate u_issue_gate (
      .clk       (clk),
      .enable    (issue & (issue_index == 4'(k))),
      .scan_en   (scan_en),
      .gated_clk (issue_clk)
    );

    kanoite_clock_gate u_select_gate (
      .clk       (clk),
      .enable    (select_done & (select_index == 4'(k))),
      .scan_en   (scan_en),
      .gated_clk (select_clk)
    );

    always_ff @(posedge issue_clk) begin
      dest <= cell_dest;
    end

    always_ff @(posedge select_clk) begin
      taken <= select_taken;
      link <= select_link;
      halve <= select_halve & select_taken;
    end

    assign entry_dest[k] = dest;
    assign entry_taken[k] = taken;
    assign entry_link[k] = link;
    assign entry_halve[k] = halve;
  end

  // carry the lookup to E+2
  always_ff @(posedge clk) begin
    if (rst_spine) begin
      early_valid <= '0;
    end else begin
      early_valid <= {early_valid[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      early_index[0] <= issue_index;
      early_dest[0] <= cell_dest;
    end
    early_index[1] <= early_index[0];
    early_dest[1] <= early_dest[0];
  end

  // The grants counted by E+2 have left by the issue edge + 1. The cells
  // from there up to the cell directly ahead are in flight ahead of this one.
  assign window_start = grant_index;
  assign window_end = early_index[1] - 4'd1;
  assign window_open = grant_index != early_index[1];

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (window_start <= window_end) begin
        window[k] = window_open & (4'(k) >= window_start) & (4'(k) < window_end);
      end else begin
        window[k] = window_open & ((4'(k) >= window_start) | (4'(k) < window_end));
      end
      same_dest[k] = entry_dest[k] == early_dest[1];
    end
  end

  // carry the older same-destination cells in flight to E+5
  always_ff @(posedge clk) begin
    if (rst_spine) begin
      late_valid <= '0;
    end else begin
      late_valid <= {late_valid[1:0], early_valid[1]};
    end
  end

  // The first and last stages hold the older cells inverted, for the
  // inverted flip-flop output.
  always_ff @(posedge clk) begin
    late_older[0] <= ~(window & same_dest);
    late_ahead[0] <= window_open & same_dest[window_end];
    late_older[1] <= ~late_older[0];
    late_ahead[1] <= late_ahead[0];
    late_older[2] <= ~late_older[1];
    late_ahead[2] <= late_ahead[1];
  end

  assign lookup_valid = late_valid[2];
  assign lookup_older = ~late_older[2];
  assign lookup_ahead = late_ahead[2];

  // Count the older cells on each link. The cell directly ahead is not among
  // them, so at most seven of the eight cells in flight ahead are counted and
  // three bits hold the count.
  logic [ENTRIES-1:0] match;

  assign match = stage_older & entry_taken;

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      stage_older_count[l] = '0;
      for (int k = 0; k < ENTRIES; k++) begin
        stage_older_count[l] = stage_older_count[l] + 3'(match[k] & (entry_link[k] == 4'(l)));
      end
    end
  end

  assign stage_halve = |(stage_older & entry_halve);

endmodule
