// Simulation model of the 128x64 register file

// Enables shared by the macros of each plane
package fakeregfile_128x64_pkg;

  localparam int PLANES = 4;
  localparam int BANKS = 8;
  localparam int COUNT_MACROS = 4;

  // Posted at each rising edge by their own instance and read at the falling edge
  bit [PLANES-1:0][COUNT_MACROS-1:0] count_present = '0;
  bit [PLANES-1:0][COUNT_MACROS-1:0] count_read = '0;
  bit [PLANES-1:0][COUNT_MACROS-1:0] count_walked = '0;
  bit [PLANES-1:0][BANKS-1:0]        bank_write = '0;
  bit [PLANES-1:0][BANKS-1:0][6:0]   bank_row = '0;

  // Read the number that follows head in an instance name, or -1
  function automatic int number_after(string name, string head);
    int value;
    int next;
    for (int i = 0; i + head.len() <= name.len(); i++) begin
      if (name.substr(i, i + head.len() - 1) != head) continue;
      value = 0;
      next = i + head.len();
      while (next < name.len() && name[next] >= "0" && name[next] <= "9") begin
        value = value * 10 + int'(name[next] - "0");
        next++;
      end
      if (next > i + head.len()) return value;
    end
    return -1;
  endfunction

endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import fakeregfile_128x64_pkg::*;

  localparam logic [63:0] POISON = 64'hBAD0_BAD0_BAD0_BAD0;

  logic [63:0] mem [128];

  // write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read, with a poison value where a write to the same row meets the read
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= POISON;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  // Check the enables
  // The checks stand in the model because the bench may neither bind into the
  // design nor name its hierarchy. They take rclk and wclk as one clock, as the
  // wrapper drives them.

  // Place the instance from its name
  // The RTL hierarchy and the flattened netlists give the same dotted name.
  string where = "";
  int    plane = -1;
  int    bank = -1;
  int    count_macro = -1;
  bit    placed = 1'b0;

  initial begin
    where = $sformatf("%m");
    plane = number_after(where, "u_plane");
    bank = number_after(where, "u_cell_buffer.g_bank[");
    count_macro = number_after(where, "u_count.gen_macro[");
    placed = plane >= 0 && plane < PLANES && (bank >= 0) != (count_macro >= 0)
          && bank < BANKS && count_macro < COUNT_MACROS;
  end

  // State of the checks
  // A plane is armed when all its count macros end a walk of rows 0 to 127 at
  // one edge. A write-back writes one macro, so only the walk can do that, and
  // nothing is judged before it because a random start may drive anything.
  localparam int QUIET = 4;
  localparam int WALK_ROWS = 128;

  bit          armed = 1'b0;
  int          idle = 0;
  int          walk_row = -1;
  bit          walk_end = 1'b0;
  int          zero_edges = 0;
  logic [63:0] data_last = '0;
  bit [127:0]  unread = '0;
  bit [127:0]  drained = '0;

  always @(posedge wclk) begin
    if (placed && count_macro >= 0) begin

      // follow the walk, rows 0 to 127 on consecutive edges after a quiet stretch
      walk_end = 1'b0;
      if (wen_in && walk_row >= 0 && int'(waddr_in) == walk_row) begin
        walk_row++;
      end else if (wen_in && !ren_in && waddr_in == 7'd0 && idle >= QUIET) begin
        walk_row = 1;
      end else begin
        walk_row = -1;
      end
      if (walk_row == WALK_ROWS) begin
        walk_end = 1'b1;
        walk_row = -1;
      end

      // post the read and the end of a walk
      count_present[plane][count_macro] = 1'b1;
      count_read[plane][count_macro] = ren_in;
      count_walked[plane][count_macro] = walk_end;
    end

    if (placed && bank >= 0) begin

      // check that the write data moves only for the write at this edge, or to zero
      if (armed && wdata_in != data_last && wdata_in != '0) begin
        assert (wen_in)
          else $error("%s: write data changed to %h with no write at this edge", where, wdata_in);
      end
      data_last = wdata_in;
      zero_edges = (wdata_in == '0 && !wen_in) ? (zero_edges < WALK_ROWS ? zero_edges + 1 : zero_edges) : 0;

      // check that a row is read at most once for each write
      if (armed && ren_in) begin
        assert (!drained[raddr_in])
          else $error("%s: row %0d read again with no write since its last read", where, raddr_in);
        if (unread[raddr_in]) begin
          unread[raddr_in] = 1'b0;
          drained[raddr_in] = 1'b1;
        end
      end
      if (armed && wen_in) begin
        unread[waddr_in] = 1'b1;
        drained[waddr_in] = 1'b0;
      end

      // check that no cell is stored before a walk has armed the checks
      if (!armed && idle >= QUIET) begin
        assert (!wen_in)
          else $error("%s: written before a count walk of plane %0d was seen", where, plane);
      end

      // post the write
      bank_write[plane][bank] = wen_in;
      bank_row[plane][bank] = waddr_in;
    end

    idle = (wen_in || ren_in) ? 0 : (idle < QUIET ? idle + 1 : idle);
  end

  // Compare the posts of the plane
  always @(negedge wclk) begin
    assert (placed)
      else $error("%s: no plane and bank or count macro in the instance name", where);

    if (placed) begin

      // check that the beat register stayed clear over the whole walk
      if (count_walked[plane] != '0 && count_walked[plane] == count_present[plane]) begin
        armed = 1'b1;
        if (bank >= 0) begin
          assert (zero_edges >= WALK_ROWS)
            else $error("%s: write data not clear through the count walk of plane %0d, only its last %0d edges",
                        where, plane, zero_edges);
        end
      end

      // check that one count macro of the plane reads at an edge
      if (armed && count_macro > 0 && count_read[plane][count_macro]) begin
        for (int m = 0; m < count_macro; m++) begin
          assert (!count_read[plane][m])
            else $error("%s: count macros %0d and %0d of plane %0d read at one edge", where, m, count_macro, plane);
        end
      end

      // check that the eight banks write one row together
      if (armed && bank > 0) begin
        assert (bank_write[plane][bank] == bank_write[plane][0]
                && (!bank_write[plane][0] || bank_row[plane][bank] == bank_row[plane][0]))
          else $error("%s: write %b of row %0d where bank 0 writes %b of row %0d", where, bank_write[plane][bank],
                      bank_row[plane][bank], bank_write[plane][0], bank_row[plane][0]);
      end
    end
  end

endmodule
