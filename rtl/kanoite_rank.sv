// Link ranking and selection

module kanoite_rank
  import kanoite_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_spine,
  // pin reset, read by the assertions only
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [PLANES-1:0][63:0]    lkp_counts,
  input  logic [PLANES-1:0][3:0]     lkp_reach,

  input  logic                       lookup_valid,
  input  logic [15:0]                lookup_older,
  input  logic                       lookup_ahead,
  input  logic [15:0]                lookup_number,
  input  logic                       line_valid,

  output logic [3:0]                 stage_index,
  output logic [15:0]                stage_older,
  input  logic [LINKS-1:0][2:0]      stage_older_count,
  input  logic                       stage_halve,
  output logic [15:0]                stage_number,

  input  logic [LINKS-1:0]           free,
  output logic [LINKS-1:0]           take,
  input  logic [15:0]                hold_limit,

  output logic                       stall,
  output logic                       select_done,
  output logic [3:0]                 select_index,
  output logic                       select_taken,
  output logic [3:0]                 select_link,
  output logic                       select_halve,
  output logic                       drop_reach,
  output logic                       drop_hold,

  output logic                       grant_leave,
  output logic                       grant_hit,
  output logic [1:0]                 grant_plane,

  output logic [PLANES-1:0]          gnt_valid,
  output logic [PLANES-1:0]          gnt_hit,
  output logic [PLANES-1:0][1:0]     gnt_link,
  output logic [PLANES-1:0]          gnt_halve
);

  localparam int PAIRS = LINKS * (LINKS - 1) / 2;
  localparam int SKID = 5;

  // Bit pair_index(i, j) of ranked, for i < j, is 1 when link i ranks before
  // link j: a lower rank count, or an equal one and a lower number.
  function automatic int pair_index(int i, int j);
    return i * (2 * LINKS - 1 - i) / 2 + j - i - 1;
  endfunction

  typedef struct packed {
    logic [LINKS-1:0][15:0] count;
    logic [LINKS-1:0]       reach;
    logic [15:0]            number;
    logic [15:0]            older;
    logic                   ahead;
  } row_t;

  // register the rows and reach of the four planes, E+5
  logic [PLANES-1:0][63:0] counts_q;
  logic [PLANES-1:0][3:0]  reach_q;

  always_ff @(posedge clk) begin
    counts_q <= lkp_counts;
    reach_q <= lkp_reach;
  end

  // gather the row of the sixteen links
  row_t fresh;

  for (genvar l = 0; l < LINKS; l++) begin : gen_count
    assign fresh.count[l] = counts_q[l / PLANE_LINKS][16 * (l % PLANE_LINKS) +: 16];
  end

  assign fresh.reach = reach_q;
  assign fresh.number = lookup_number;
  assign fresh.older = lookup_older;
  assign fresh.ahead = lookup_ahead;

  // Row skid. During a hold the row already registered at E+5 and the four
  // lookups still in flight land here, so it holds five. A row is kept as its
  // counts, because the links of its older cells are known only when it
  // enters stage 1, and held inverted for the inverted flip-flop output, as in
  // the delay line.
  logic                        advance;
  logic [SKID-1:0]             skid_clk;
  row_t [SKID-1:0]             skid;
  logic [2:0]                  skid_count;
  logic [2:0]                  skid_count_next;
  logic [SKID-1:0]             skid_head;
  logic [SKID-1:0]             skid_head_next;
  logic [2:0]                  skid_tail;
  logic                        skid_empty;
  logic [SKID:0]               source_select;
  logic                        skid_push;
  logic                        skid_pop;
  row_t                        source;

  assign skid_pop = advance & line_valid & ~skid_empty;
  assign skid_push = lookup_valid & ~(advance & line_valid & skid_empty);

  for (genvar e = 0; e < SKID; e++) begin : gen_skid
    kanoite_clock_gate u_gate (
      .clk       (clk),
      .enable    (skid_push & (skid_tail == 3'(e))),
      .scan_en   (scan_en),
      .gated_clk (skid_clk[e])
    );

    row_t entry_inverted;

    always_ff @(posedge skid_clk[e]) begin
      entry_inverted <= ~fresh;
    end

    assign skid[e] = ~entry_inverted;
  end

  // The source of stage 1 is registered one-hot, with bit e for skid entry e
  // and the top bit for the fresh row, so the select of the wide row mux
  // below comes straight from flip-flops.
  assign skid_count_next = skid_count + 3'(skid_push) - 3'(skid_pop);
  assign skid_head_next = skid_pop ? {skid_head[SKID-2:0], skid_head[SKID-1]} : skid_head;

  always_ff @(posedge clk) begin
    if (rst_spine) begin
      skid_count <= '0;
      skid_head <= SKID'(1);
      skid_tail <= '0;
      source_select <= {1'b1, SKID'(0)};
    end else begin
      skid_count <= skid_count_next;
      skid_head <= skid_head_next;
      if (skid_push) begin
        skid_tail <= skid_tail == 3'(SKID - 1) ? 3'd0 : skid_tail + 3'd1;
      end
      if (skid_count_next == 3'd0) begin
        source_select <= {1'b1, SKID'(0)};
      end else begin
        source_select <= {1'b0, skid_head_next};
      end
    end
  end

  assign skid_empty = source_select[SKID];

  // take the skid head, or the fresh row when the skid is empty
  always_comb begin
    source = fresh & {$bits(row_t){source_select[SKID]}};
    for (int e = 0; e < SKID; e++) begin
      source = source | (skid[e] & {$bits(row_t){source_select[e]}});
    end
  end

  // Cells enter stage 1 in issue order, so count their index here
  logic [3:0] entering;

  always_ff @(posedge clk) begin
    if (rst_spine) begin
      entering <= '0;
    end else if (advance && line_valid) begin
      entering <= entering + 4'd1;
    end
  end

  assign stage_index = entering;
  assign stage_older = source.older;
  assign stage_number = source.number;

  assert property (@(posedge clk) disable iff (!rst_n || rst_spine) !(skid_push && !skid_pop && skid_count == 3'(SKID)));
  assert property (@(posedge clk) disable iff (!rst_n || rst_spine) !(advance && line_valid && skid_empty && !lookup_valid));
  assert property (@(posedge clk) disable iff (!rst_n || rst_spine) source_select == (skid_count == 3'd0 ? {1'b1, SKID'(0)} : {1'b0, skid_head}));
  assert property (@(posedge clk) disable iff (!rst_n || rst_spine) advance && line_valid |-> $countones(source.older) <= 7);

  // Rank every pair three ways for the cell directly ahead: as it is, with
  // 64 bytes more on link i and with 64 bytes more on link j. The rank counts
  // differ by d + 64 * (k[j] - k[i]), with d the difference of the counts and
  // k the older cells on each link, so only d / 64 matters. As k is at most
  // 7, a d / 64 outside -8 to 7 decides by its sign alone and a 5-bit sum
  // decides inside, which keeps the subtract off the path from the table.
  // The three results nest, so a pair keeps how many of them link i wins.
  logic [PAIRS-1:0][1:0] order;

  for (genvar i = 0; i < LINKS; i++) begin : gen_rank
    for (genvar j = i + 1; j < LINKS; j++) begin : gen_pair
      logic [16:6] difference;
      logic        near;
      logic [4:0]  steps;

      assign difference = 11'(({1'b0, source.count[j]} - {1'b0, source.count[i]}) >> 6);
      assign near = &difference[16:9] | ~|difference[16:9];
      assign steps = {difference[9], difference[9:6]} + {2'd0, stage_older_count[j]} - {2'd0, stage_older_count[i]};

      always_comb begin
        if (near) begin
          order[pair_index(i, j)] = 2'($signed(steps) >= 5'sd1) + 2'($signed(steps) >= 5'sd0) + 2'($signed(steps) >= -5'sd1);
        end else begin
          order[pair_index(i, j)] = {2{~difference[16]}};
        end
      end
    end
  end

  // register rank stage 1, E+6
  logic                        stage_clk;
  logic                        stage_valid;
  logic [PAIRS-1:0][1:0]       stage_order;
  logic [LINKS-1:0]            stage_high;
  logic [LINKS-1:0]            stage_reach;
  logic                        stage_older_halve;
  logic                        stage_ahead;
  logic [3:0]                  stage_cell;

  kanoite_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_order <= order;
    for (int l = 0; l < LINKS; l++) begin
      stage_high[l] <= source.count[l][15];
    end
    stage_reach <= source.reach;
    stage_older_halve <= stage_halve;
    stage_ahead <= source.ahead;
    stage_cell <= entering;
  end

  always_ff @(posedge clk) begin
    if (rst_spine) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= line_valid;
    end
  end

  // keep the last cell out of stage 2, the one directly ahead of the next
  logic                        last_taken;
  logic [LINKS-1:0]            last_link;
  logic                        last_halve;

  // add the cell directly ahead, find the eligible links and select in stage 2
  logic [LINKS-1:0]            ahead_link;
  logic [PAIRS-1:0]            ranked;
  logic [LINKS-1:0]            eligible;
  logic [LINKS-1:0]            win;
  logic                        selected;
  logic                        reach_none;
  logic                        at_limit;
  logic                        halve;
  logic [3:0]                  link;
  logic                        leave;
  logic [15:0]                 hold_count;

  assign ahead_link = last_link & {LINKS{stage_ahead & last_taken}};

  for (genvar i = 0; i < LINKS; i++) begin : gen_pick
    for (genvar j = i + 1; j < LINKS; j++) begin : gen_pair
      always_comb begin
        ranked[pair_index(i, j)] = stage_order[pair_index(i, j)] >= 2'd2;
        if (ahead_link[i]) begin
          ranked[pair_index(i, j)] = stage_order[pair_index(i, j)] == 2'd3;
        end
        if (ahead_link[j]) begin
          ranked[pair_index(i, j)] = stage_order[pair_index(i, j)] != 2'd0;
        end
      end
    end
  end

  assign eligible = stage_reach & free;

  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      win[i] = eligible[i];
      for (int j = 0; j < LINKS; j++) begin
        if (j > i) begin
          win[i] = win[i] & (~eligible[j] | ranked[pair_index(i, j)]);
        end else if (j < i) begin
          win[i] = win[i] & (~eligible[j] | ~ranked[pair_index(j, i)]);
        end
      end
    end
  end

  always_comb begin
    link = '0;
    for (int l = 0; l < LINKS; l++) begin
      link = link | ({4{win[l]}} & 4'(l));
    end
  end

  assign selected = |eligible;
  assign reach_none = ~|stage_reach;
  assign at_limit = hold_count == hold_limit;
  assign halve = |(win & stage_high) & ~stage_older_halve & ~(stage_ahead & last_halve);

  // hold, drop or take the link's queue row
  assign stall = stage_valid & ~reach_none & ~selected & ~at_limit;
  assign advance = ~stall;
  assign leave = stage_valid & ~stall;
  assign take = win & {LINKS{stage_valid}};
  assign drop_reach = stage_valid & reach_none;
  assign drop_hold = stage_valid & ~reach_none & ~selected & at_limit;

  always_ff @(posedge clk) begin
    if (rst_spine) begin
      hold_count <= '0;
    end else begin
      hold_count <= stall ? hold_count + 16'd1 : 16'd0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || rst_spine) hold_count <= hold_limit);

  // write the table entry of the cell leaving stage 2
  assign select_done = leave;
  assign select_index = stage_cell;
  assign select_taken = selected;
  assign select_link = link;
  assign select_halve = halve & selected;

  always_ff @(posedge clk) begin
    if (rst_spine) begin
      last_taken <= 1'b0;
      last_link <= '0;
      last_halve <= 1'b0;
    end else if (leave) begin
      last_taken <= selected;
      last_link <= win;
      last_halve <= halve & selected;
    end
  end

  // register the selection, E+7
  logic                        sel_valid;
  logic                        sel_hit;
  logic [3:0]                  sel_link;
  logic                        sel_halve;

  always_ff @(posedge clk) begin
    if (rst_spine) begin
      sel_valid <= 1'b0;
      sel_hit <= 1'b0;
      sel_link <= '0;
      sel_halve <= 1'b0;
    end else begin
      sel_valid <= leave;
      sel_hit <= leave & selected;
      sel_link <= link;
      sel_halve <= leave & selected & halve;
    end
  end

  assign grant_leave = sel_valid;
  assign grant_hit = sel_hit;
  assign grant_plane = sel_link[3:2];

  // register the grant for each plane, E+8
  always_ff @(posedge clk) begin
    if (rst_spine) begin
      gnt_valid <= '0;
      gnt_hit <= '0;
      gnt_link <= '0;
      gnt_halve <= '0;
    end else begin
      for (int p = 0; p < PLANES; p++) begin
        gnt_valid[p] <= sel_valid;
        gnt_hit[p] <= sel_hit & (sel_link[3:2] == 2'(p));
        gnt_link[p] <= sel_link[1:0];
        gnt_halve[p] <= sel_halve;
      end
    end
  end

endmodule
