-- Count pipeline and link ranking

-- One step stands for 64 bytes and TOP for bit 15 of a count
const
  CELLS: 5;
  DESTS: 2;
  LINKS: 2;
  COUNT_MAX: 15;
  RANK_MAX: 31;
  TOP: 8;
  STEP: 1;
  START: 7;
  DEPTH: 6;
  SKID: 4;
  AHEAD: 5;
  TABLE: 16;

  -- offers at rank stage 2 above the masks of eligible links
  OTHER_PLANE: 1 << LINKS;
  OTHER_HALVE: (1 << LINKS) + 1;

  -- Changed by run.sh for the must-fail runs. DIRECT_STAGE is the rank stage
  -- that adds the term of the cell directly ahead, 0 for none.
  FORWARD_WRITE: true;
  FORWARD_SAVED: true;
  FORWARD_FIFO: true;
  DIRECT_STAGE: 2;
  DIRECT_HALVE: true;
  HALVE_SUPPRESS: true;
  KEEP_AFTER_WRITE: true;
  WINDOW_LATE: false;
  TIE_LOW: true;
  HOLD_ON_SKID: false;

type
  cell_t: 0..CELLS-1;
  tally_t: 0..CELLS;
  dest_t: 0..DESTS-1;
  link_t: 0..LINKS-1;
  taken_t: 0..LINKS;  -- LINKS for no link of this plane
  count_t: 0..COUNT_MAX;
  rank_t: 0..RANK_MAX;
  wide_t: 0..2*COUNT_MAX;
  row_t: array [link_t] of count_t;
  ranks_t: array [link_t] of rank_t;
  way_t: 0..2;
  compare_t: array [link_t] of array [link_t] of array [way_t] of boolean;
  slot_t: 0..TABLE-1;
  offer_t: 0..OTHER_HALVE;
  fill_t: 0..DEPTH;
  skid_fill_t: 0..SKID;
  progress_t: 0..10*CELLS;
  cells_t: array [cell_t] of boolean;

  lookup_t: record
    valid: boolean;
    cell: cell_t;
  end;

  read_t: record
    valid: boolean;
    cell: cell_t;
    poison: boolean;
    data: row_t;
  end;

  row_reg_t: record
    valid: boolean;
    cell: cell_t;
    data: row_t;
  end;

  stage_t: record
    valid: boolean;
    cell: cell_t;
    data: row_t;
    rank: ranks_t;
    below: compare_t;
    halve: boolean;
  end;

  grant_t: record
    valid: boolean;
    cell: cell_t;
    hit: boolean;
    link: link_t;
    halve: boolean;
  end;

  entry_t: record
    cell: cell_t;
    data: row_t;
  end;

  saved_t: record
    valid: boolean;
    dest: dest_t;
    data: row_t;
  end;

  flight_t: record
    live: boolean;
    cell: cell_t;
    dest: dest_t;
    decided: boolean;
    link: taken_t;
    halve: boolean;
    written: boolean;
    until: tally_t;
  end;

var
  -- spine
  issue: lookup_t;
  rank_row: row_reg_t;
  rank_one: stage_t;
  skid: array [0..SKID-1] of entry_t;
  skid_fill: skid_fill_t;
  rank_two: grant_t;
  grant_out: grant_t;
  table: array [slot_t] of flight_t;

  -- plane
  lookup: lookup_t;
  read: read_t;
  row: row_reg_t;
  fifo: array [0..DEPTH-1] of entry_t;
  fifo_fill: fill_t;
  grant: grant_t;
  saved: saved_t;
  macro: array [dest_t] of row_t;

  -- cell table and golden state
  issued: tally_t;
  formed: tally_t;
  ranked: tally_t;
  granted: tally_t;
  done: tally_t;
  dest: array [cell_t] of dest_t;
  ahead_from: array [cell_t] of tally_t;
  older: array [cell_t] of cells_t;
  took: array [cell_t] of taken_t;
  halved: array [cell_t] of boolean;
  golden: array [dest_t] of row_t;
  expected: array [cell_t] of row_t;
  reference: array [cell_t] of ranks_t;
  halve_ahead: array [cell_t] of boolean;

function apply_grant(old: row_t; g: grant_t): row_t;
var
  next: row_t;
  sum: wide_t;
begin
  for l: link_t do
    sum := old[l];
    if g.halve then
      sum := sum / 2;
    end;
    if g.hit then
      if g.link = l then
        sum := sum + STEP;
      end;
    end;
    assert sum <= COUNT_MAX "count overflow";
    next[l] := sum;
  end;
  return next;
end;

function open(offer: offer_t; l: link_t): boolean;
begin
  return offer < OTHER_PLANE & ((offer >> l) % 2) = 1;
end;

function same_counts(counts: row_t; ranks: ranks_t): boolean;
begin
  for l: link_t do
    if counts[l] != ranks[l] then
      return false;
    end;
  end;
  return true;
end;

-- the eligible link of lowest rank count, ties to the lower link
function lowest(ranks: ranks_t; offer: offer_t): taken_t;
var
  best: taken_t;
begin
  best := LINKS;
  for l: link_t do
    if open(offer, l) then
      if best = LINKS then
        best := l;
      elsif ranks[l] < ranks[best] then
        best := l;
      end;
    end;
  end;
  return best;
end;

-- sum of the stages reached by the cells, 10 for a cell that wrote back
function progress(): progress_t;
var
  sum: progress_t;
begin
  sum := 10 * done;
  sum := sum + (issue.valid ? 1 : 0) + (lookup.valid ? 2 : 0) + (read.valid ? 3 : 0);
  sum := sum + (row.valid ? 4 : 0) + 4 * skid_fill;
  sum := sum + (rank_row.valid ? 5 : 0) + (rank_one.valid ? 6 : 0);
  sum := sum + (rank_two.valid ? 7 : 0) + (grant_out.valid ? 8 : 0) + (grant.valid ? 9 : 0);
  return sum;
end;

function entry_ready(cell: cell_t): boolean;
begin
  return table[cell % TABLE].live & table[cell % TABLE].cell = cell & table[cell % TABLE].decided;
end;

function reads_written(cell: cell_t; low: cell_t; high: cell_t): boolean;
begin
  for x: cell_t do
    if x >= low & x <= high & older[cell][x] then
      if table[x % TABLE].live & table[x % TABLE].cell = x then
        if table[x % TABLE].written then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function direct_link_term(): boolean;
begin
  if !rank_one.valid | rank_one.cell = 0 then
    return false;
  end;
  if !older[rank_one.cell][rank_one.cell - 1] then
    return false;
  end;
  return entry_ready(rank_one.cell - 1) & table[(rank_one.cell - 1) % TABLE].link < LINKS;
end;

function halve_withheld(): boolean;
begin
  if !rank_one.valid then
    return false;
  end;
  if !halve_ahead[rank_one.cell] then
    return false;
  end;
  return exists l: link_t do rank_one.data[l] >= TOP end;
end;

function holds(offer: offer_t): boolean;
begin
  return rank_one.valid & (offer = 0 | (HOLD_ON_SKID & skid_fill > 0));
end;

procedure clear_lookup(var r: lookup_t);
begin
  r.valid := false;
  undefine r.cell;
end;

procedure clear_row(var r: row_reg_t);
begin
  r.valid := false;
  undefine r.cell;
  undefine r.data;
end;

procedure clear_stage(var r: stage_t);
begin
  r.valid := false;
  undefine r.cell;
  undefine r.data;
  undefine r.rank;
  undefine r.below;
  undefine r.halve;
end;

procedure clear_grant(var r: grant_t);
begin
  r.valid := false;
  undefine r.cell;
  undefine r.hit;
  undefine r.link;
  undefine r.halve;
end;

procedure clear_entry(var e: flight_t);
begin
  e.live := false;
  undefine e.cell;
  undefine e.dest;
  undefine e.decided;
  undefine e.link;
  undefine e.halve;
  undefine e.written;
  undefine e.until;
end;

startstate "after the reset walk"
begin
  clear_lookup(issue);
  clear_row(rank_row);
  clear_stage(rank_one);
  undefine skid;
  skid_fill := 0;
  clear_grant(rank_two);
  clear_grant(grant_out);
  for s: slot_t do
    clear_entry(table[s]);
  end;

  clear_lookup(lookup);
  read.valid := false;
  undefine read.cell;
  undefine read.poison;
  undefine read.data;
  clear_row(row);
  undefine fifo;
  fifo_fill := 0;
  clear_grant(grant);
  saved.valid := false;
  undefine saved.dest;
  undefine saved.data;

  issued := 0;
  formed := 0;
  ranked := 0;
  granted := 0;
  done := 0;
  undefine dest;
  undefine ahead_from;
  undefine older;
  undefine took;
  undefine halved;
  undefine expected;
  undefine reference;
  undefine halve_ahead;
  for d: dest_t do
    for l: link_t do
      macro[d][l] := START;
      golden[d][l] := START;
    end;
  end;
end;

-- One rule is one clock edge. arrive = DESTS issues nothing. offer is what
-- rank stage 2 finds: 0 holds, 1 to OTHER_PLANE - 1 is the mask of eligible
-- links of this plane, OTHER_PLANE drops the cell or sends it to another
-- plane, OTHER_HALVE sends it to another plane with a halve. Registers are
-- updated from the output end back, so each reads its source before the
-- source changes.
ruleset arrive: 0..DESTS do
ruleset offer: offer_t do
rule "clock edge"
  (rank_one.valid | offer = 1) &
  (arrive = DESTS | (issued < CELLS & !holds(offer)))
==>
var
  hold: boolean;
  write_enable: boolean;
  write_dest: dest_t;
  write_data: row_t;
  formed_row: row_t;
  entering: stage_t;
  ranks: ranks_t;
  first: tally_t;
  direct: boolean;
  direct_link: taken_t;
  direct_halve: boolean;
  way: way_t;
  wins: boolean;
  choice: taken_t;
  cell: cell_t;
  halve: boolean;
  before: progress_t;
begin
  before := progress();
  hold := holds(offer);

  -- rank stage 1 on the table as it stands before the edge
  clear_stage(entering);
  if rank_row.valid & !hold then
    cell := rank_row.cell;
    entering.valid := true;
    entering.cell := cell;
    entering.data := rank_row.data;
    entering.halve := false;
    for l: link_t do
      ranks[l] := rank_row.data[l];
    end;
    for x: cell_t do
      if x + 1 < cell | (DIRECT_STAGE = 1 & x < cell) then
        if older[cell][x] then
          assert entry_ready(x) "in-flight entry missing at rank stage 1";
          choice := table[x % TABLE].link;
          if choice < LINKS then
            ranks[choice] := ranks[choice] + STEP;
          end;
          if table[x % TABLE].halve then
            entering.halve := true;
          end;
        end;
      end;
    end;
    entering.rank := ranks;

    -- compare each pair three ways: as is, a step more on a, a step more on b
    for a: link_t do
      for b: link_t do
        for w: way_t do
          entering.below[a][b][w] := false;
          if a < b then
            if TIE_LOW then
              entering.below[a][b][w] := ranks[a] + (w = 1 ? STEP : 0) <= ranks[b] + (w = 2 ? STEP : 0);
            else
              entering.below[a][b][w] := ranks[a] + (w = 1 ? STEP : 0) < ranks[b] + (w = 2 ? STEP : 0);
            end;
          end;
        end;
      end;
    end;
  end;

  -- form the new row from the FIFO head
  write_enable := false;
  if grant.valid then
    assert fifo_fill > 0 "grant with the FIFO empty";
    cell := fifo[0].cell;
    assert cell = grant.cell "pop does not match the push";
    assert fifo[0].data = golden[dest[cell]] "head row is not the golden row";
    assert fifo[0].data = expected[cell] "spine row plus the write-backs ahead is not the head row";
    if !halve_ahead[cell] then
      assert same_counts(fifo[0].data, reference[cell]) "rank count differs from the count after the write-backs ahead";
    end;
    if grant.hit & grant.halve then
      assert fifo[0].data[grant.link] >= TOP "row halved twice for one crossing";
    end;
    write_data := apply_grant(fifo[0].data, grant);
    write_dest := dest[cell];
    write_enable := grant.hit | grant.halve;

    -- keep the entry for the cells whose rows miss this write-back
    table[cell % TABLE].written := true;
    table[cell % TABLE].until := formed;
  end;

  -- row register input with the two-level forward
  if read.valid then
    cell := read.cell;
    if FORWARD_WRITE & write_enable & write_dest = dest[cell] then
      formed_row := write_data;
    elsif FORWARD_SAVED & saved.valid & saved.dest = dest[cell] then
      formed_row := saved.data;
    else
      assert !read.poison "poisoned macro word used";
      formed_row := read.data;
    end;
  end;

  -- pop, forward and push the pending rows
  if grant.valid then
    for i: 0..DEPTH-2 do
      if i + 1 < fifo_fill then
        fifo[i] := fifo[i + 1];
      end;
    end;
    fifo_fill := fifo_fill - 1;
    undefine fifo[fifo_fill];
  end;
  if FORWARD_FIFO & write_enable then
    for i: 0..DEPTH-1 do
      if i < fifo_fill then
        if dest[fifo[i].cell] = write_dest then
          fifo[i].data := write_data;
        end;
      end;
    end;
  end;
  if read.valid then
    assert fifo_fill < DEPTH "FIFO overflow";
    fifo[fifo_fill].cell := read.cell;
    fifo[fifo_fill].data := formed_row;
    fifo_fill := fifo_fill + 1;
  end;

  -- golden write-back, in grant order
  if grant.valid then
    cell := grant.cell;
    golden[dest[cell]] := apply_grant(golden[dest[cell]], grant);
    for y: cell_t do
      if y > cell & y < formed then
        if dest[y] = dest[cell] & ahead_from[y] <= cell then
          expected[y] := apply_grant(expected[y], grant);
        end;
      end;
    end;
    undefine expected[cell];
    undefine reference[cell];
    undefine halve_ahead[cell];
    undefine older[cell];
    undefine took[cell];
    undefine halved[cell];
    undefine dest[cell];
    undefine ahead_from[cell];
    done := done + 1;
  end;

  -- spine output register into the plane
  grant := grant_out;
  grant_out := rank_two;
  if rank_two.valid then
    assert rank_two.cell = granted "grant out of lookup order";
    granted := granted + 1;
  end;

  -- rank stage 2, which reads the entry of the cell directly ahead in every
  -- cycle, held or not
  if rank_one.valid then
    cell := rank_one.cell;
    direct := false;
    if cell > 0 then
      direct := DIRECT_STAGE = 2 & older[cell][cell - 1];
    end;
    direct_link := LINKS;
    direct_halve := false;
    if direct then
      assert entry_ready(cell - 1) "in-flight entry missing at rank stage 2";
      direct_link := table[(cell - 1) % TABLE].link;
      direct_halve := DIRECT_HALVE & table[(cell - 1) % TABLE].halve;
    end;
    for l: link_t do
      ranks[l] := rank_one.rank[l] + (direct_link = l ? STEP : 0);
    end;
    assert ranks = reference[cell] "rank count differs from the row plus the cells in flight ahead";
    assert (rank_one.halve | direct_halve) = halve_ahead[cell] "halve in flight ahead missed at rank stage 2";
  end;
  if rank_one.valid & !hold then
    rank_two.valid := true;
    rank_two.cell := cell;
    if offer < OTHER_PLANE then
      choice := LINKS;
      for l: link_t do
        if open(offer, l) then
          wins := true;
          for m: link_t do
            if m != l & open(offer, m) then
              if l < m then
                way := (direct_link = l ? 1 : (direct_link = m ? 2 : 0));
                wins := wins & rank_one.below[l][m][way];
              else
                way := (direct_link = m ? 1 : (direct_link = l ? 2 : 0));
                wins := wins & !rank_one.below[m][l][way];
              end;
            end;
          end;
          if wins then
            choice := l;
          end;
        end;
      end;
      assert choice = lowest(reference[cell], offer) "link is not the lowest rank count";
      halve := rank_one.data[choice] >= TOP;
      rank_two.hit := true;
      rank_two.link := choice;
    else
      choice := LINKS;
      halve := offer = OTHER_HALVE;
      rank_two.hit := false;
      undefine rank_two.link;
    end;
    if HALVE_SUPPRESS & (rank_one.halve | direct_halve) then
      halve := false;
    end;
    rank_two.halve := halve;

    -- write the decision into the table and the cells behind
    table[cell % TABLE].decided := true;
    table[cell % TABLE].link := choice;
    table[cell % TABLE].halve := halve;
    took[cell] := choice;
    halved[cell] := halve;
    for y: cell_t do
      if y > cell & y < formed then
        if older[y][cell] then
          if choice < LINKS then
            reference[y][choice] := reference[y][choice] + STEP;
          end;
          if halve then
            halve_ahead[y] := true;
          end;
        end;
      end;
    end;
    ranked := ranked + 1;
  else
    clear_grant(rank_two);
  end;

  -- rows into rank stage 1, through the skid while the spine holds
  if !hold then
    rank_one := entering;
    if skid_fill > 0 then
      rank_row.valid := true;
      rank_row.cell := skid[0].cell;
      rank_row.data := skid[0].data;
      for i: 0..SKID-2 do
        if i + 1 < skid_fill then
          skid[i] := skid[i + 1];
        end;
      end;
      skid_fill := skid_fill - 1;
      undefine skid[skid_fill];
      if row.valid then
        skid[skid_fill].cell := row.cell;
        skid[skid_fill].data := row.data;
        skid_fill := skid_fill + 1;
      end;
    else
      rank_row := row;
    end;
  elsif row.valid then
    assert skid_fill < SKID "skid overflow";
    skid[skid_fill].cell := row.cell;
    skid[skid_fill].data := row.data;
    skid_fill := skid_fill + 1;
  end;

  -- row register, which closes the in-flight window of its cell
  if read.valid then
    cell := read.cell;
    assert ahead_from[cell] = done "in-flight window differs from the plane";
    assert cell - done <= AHEAD "too many cells in flight ahead";
    expected[cell] := formed_row;
    halve_ahead[cell] := false;
    for l: link_t do
      reference[cell][l] := formed_row[l];
    end;
    for x: cell_t do
      if x < ranked then
        if older[cell][x] then
          if took[x] < LINKS then
            reference[cell][took[x]] := reference[cell][took[x]] + STEP;
          end;
          if halved[x] then
            halve_ahead[cell] := true;
          end;
        end;
      end;
    end;
    formed := formed + 1;
    row.valid := true;
    row.cell := cell;
    row.data := formed_row;
  else
    clear_row(row);
  end;

  -- macro read sample, poison on a write to the same row
  if lookup.valid then
    cell := lookup.cell;
    read.valid := true;
    read.cell := cell;
    if write_enable & write_dest = dest[cell] then
      read.poison := true;
      undefine read.data;
    else
      read.poison := false;
      read.data := macro[dest[cell]];
    end;
  else
    read.valid := false;
    undefine read.cell;
    undefine read.poison;
    undefine read.data;
  end;

  -- macro write and the saved write
  if write_enable then
    macro[write_dest] := write_data;
    saved.valid := true;
    saved.dest := write_dest;
    saved.data := write_data;
  else
    saved.valid := false;
    undefine saved.dest;
    undefine saved.data;
  end;

  -- lookup registered, with the older same-destination cells from the table
  lookup := issue;
  if issue.valid then
    cell := issue.cell;
    ahead_from[cell] := granted;
    first := granted;
    if WINDOW_LATE & rank_two.valid then
      first := granted + 1;
    end;
    for x: cell_t do
      if x < cell & x >= first then
        older[cell][x] := table[x % TABLE].dest = dest[cell];
      else
        older[cell][x] := false;
      end;
    end;
  end;

  -- issue a new lookup and open its entry
  if arrive < DESTS then
    issue.valid := true;
    issue.cell := issued;
    dest[issued] := arrive;
    assert !table[issued % TABLE].live "in-flight entry overwritten while live";
    table[issued % TABLE].live := true;
    table[issued % TABLE].cell := issued;
    table[issued % TABLE].dest := arrive;
    table[issued % TABLE].decided := false;
    table[issued % TABLE].written := false;
    issued := issued + 1;
  else
    clear_lookup(issue);
  end;

  -- close the entries that no cell short of rank stage 2 can still read
  for s: slot_t do
    if table[s].live then
      if table[s].written then
        if !KEEP_AFTER_WRITE | ranked >= table[s].until then
          clear_entry(table[s]);
        end;
      end;
    end;
  end;

  -- an edge that issues nothing and finds the credits back moves every cell
  -- on, so the pipeline drains
  if arrive = DESTS & !(rank_one.valid & offer = 0) & done < issued then
    assert progress() > before "pipeline stuck with the credits back";
  end;
end;
end;
end;

invariant "every pending row equals the golden row"
  forall i: 0..DEPTH-1 do
    i < fifo_fill -> fifo[i].data = golden[dest[fifo[i].cell]]
  end;

invariant "the macro holds the golden rows"
  forall d: dest_t do
    macro[d] = golden[d]
  end;

cover "a macro read meets a write to its row"
  read.valid & read.poison;

cover "a write-back lands on the row register edge of its row"
  grant.valid & read.valid & (grant.hit | grant.halve) & fifo_fill > 0 & dest[fifo[0].cell] = dest[read.cell];

cover "a ranked count sets the halve"
  rank_two.valid & rank_two.hit & rank_two.halve;

cover "the FIFO fills"
  fifo_fill = DEPTH | fifo_fill = CELLS;

cover "the skid fills"
  skid_fill = SKID;

cover "the cell directly ahead adds its link at rank stage 2"
  direct_link_term();

cover "rank stage 1 reads the entry of a cell that wrote back"
  rank_row.valid & rank_row.cell > 1 & reads_written(rank_row.cell, 0, rank_row.cell - 2);

cover "rank stage 2 reads the entry of a cell that wrote back"
  rank_one.valid & rank_one.cell > 0 & reads_written(rank_one.cell, rank_one.cell - 1, rank_one.cell - 1);

cover "a halve in flight ahead withholds a halve"
  halve_withheld();
