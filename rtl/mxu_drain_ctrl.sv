// Partial-sum row flags and the drain engine of one tile.
module mxu_drain_ctrl #(
  parameter int COLS    = 4,
  parameter int CREDITS = 5      // places in the cluster's buffer for this tile
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // ISSUE AND COMMIT
  input  logic                 mark_valid,     // a last-pass vector in the issue registers
  input  logic [6:0]           mark_row,
  input  logic                 commit_valid,
  input  logic [6:0]           commit_row,
  input  logic                 commit_last,    // vector of a pass with last set
  input  logic                 commit_end,     // final vector of its pass
  input  logic [32*COLS-1:0]   commit_data,    // the row as written at commit
  input  logic                 clear_marks,    // replay
  input  logic                 abort_all,      // uncorrectable fault

  // ROW LOOKUPS FOR ISSUE
  input  logic [6:0]           query_issue_row,
  output logic                 query_issue_busy,
  input  logic [6:0]           query_hold_row,
  output logic                 query_hold_busy,

  // READ SLOT AT STAGE 15
  output logic                 read_valid,
  output logic [6:0]           read_row,
  output logic [1:0]           read_slots,     // rows that could take a read slot now
  input  logic                 read_grant,
  input  logic [32*COLS-1:0]   read_data,      // stage 16, straight from the macros

  // DRAIN PORT
  input  logic                 credit_in,
  output logic                 drain_valid,
  output logic [32*COLS-1:0]   drain_data,
  output logic [6:0]           drain_row,
  output logic                 drain_last,

  output logic                 waiting
);

  localparam int ROWS = 128;

  // ROW FLAGS
  logic [ROWS-1:0] last_issued;
  logic [ROWS-1:0] wait_drain;
  logic [ROWS-1:0] last_row;
  logic [ROWS-1:0] wait_next;
  logic [ROWS-1:0] grant_hit;
  logic [ROWS-1:0] grant_row;
  logic [ROWS-1:0] commit_hit;
  logic [ROWS-1:0] mark_hit;
  logic            take_ok;
  logic            take;

  for (genvar r = 0; r < ROWS; r++) begin : g_decode
    assign grant_row[r] = (read_row == 7'(r));
    assign grant_hit[r] = read_grant & grant_row[r];
    assign commit_hit[r] = commit_valid & commit_last & (commit_row == 7'(r));
    assign mark_hit[r] = mark_valid & (mark_row == 7'(r));
  end

  assign wait_next = abort_all ? '0 : ((wait_drain & ~grant_hit) | (commit_hit & ~{ROWS{take_ok}}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_issued <= '0;
      wait_drain <= '0;
      last_row <= '0;
    end else begin
      wait_drain <= wait_next;
      if (abort_all || clear_marks) begin
        last_issued <= '0;
      end else begin
        last_issued <= (last_issued & ~commit_hit) | mark_hit;
      end
      for (int r = 0; r < ROWS; r++) begin
        if (commit_hit[r]) begin
          last_row[r] <= commit_end;
        end
      end
    end
  end

  // A mark in the issue registers is not in the flags yet.
  logic [ROWS-1:0] row_held;

  assign row_held = last_issued | wait_drain;
  assign query_issue_busy = row_held[query_issue_row] | (mark_valid & (mark_row == query_issue_row));
  assign query_hold_busy = row_held[query_hold_row] | (mark_valid & (mark_row == query_hold_row));
  assign waiting = |wait_drain;

  // CREDITS
  // A credit returned in this cycle can be spent in this cycle, which keeps the loop
  // through the cluster's buffer at five cycles.
  logic [2:0] credits;
  logic [2:0] credits_next;
  logic       credit_q;
  logic       credit_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= credit_in;
    end
  end

  assign credit_free = (credits != 3'd0) | credit_q;
  assign credits_next = credits + 3'(credit_q) - 3'(read_grant) - 3'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(CREDITS);
    end else begin
      credits <= credits_next;
    end
  end

  // NEXT READ REQUEST
  // Rows are scanned upward from the row after the last one read, wrapping. Both
  // candidates come from registered state, and the grant picks one at the end.
  // A row committed in this cycle is seen one cycle later.
  logic [ROWS-1:0] wait_others;
  logic [6:0]      scan_base;
  logic [6:0]      after_read;
  logic [6:0]      first_waiting;
  logic [6:0]      first_other;

  assign wait_others = wait_drain & ~grant_row;
  assign after_read = read_row + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_base <= '0;
    end else if (read_grant) begin
      scan_base <= after_read;
    end else if (take) begin
      scan_base <= commit_row + 7'd1;
    end
  end

  function automatic logic [6:0] first_from(input logic [ROWS-1:0] rows, input logic [6:0] base);
    logic [ROWS-1:0] upper;
    logic [6:0]      lowest_upper;
    logic [6:0]      lowest_any;
    logic            found_upper;

    lowest_upper = '0;
    lowest_any = '0;
    found_upper = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      upper[r] = rows[r] & (7'(r) >= base);
    end
    for (int r = ROWS - 1; r >= 0; r--) begin
      if (upper[r]) begin
        lowest_upper = 7'(r);
        found_upper = 1'b1;
      end
      if (rows[r]) begin
        lowest_any = 7'(r);
      end
    end
    return found_upper ? lowest_upper : lowest_any;
  endfunction

  assign first_waiting = first_from(wait_drain, scan_base);
  assign first_other = first_from(wait_others, after_read);

  // Rows waiting, counted up to three from the registered flags.
  logic [1:0] count_node [2*ROWS-1];
  logic [1:0] rows_counted;
  logic [1:0] rows_left;
  logic [1:0] credits_counted;

  for (genvar r = 0; r < ROWS; r++) begin : g_count_leaf
    assign count_node[ROWS - 1 + r] = {1'b0, wait_drain[r]};
  end

  for (genvar k = 0; k < ROWS - 1; k++) begin : g_count_node
    logic [2:0] total;

    assign total = {1'b0, count_node[2 * k + 1]} + {1'b0, count_node[2 * k + 2]};
    assign count_node[k] = total[2] ? 2'd3 : total[1:0];
  end

  assign rows_counted = count_node[0];
  assign rows_left = rows_counted - 2'(read_grant);
  assign credits_counted = (credits_next > 3'd3) ? 2'd3 : credits_next[1:0];

  // HELD ISSUE SLOTS
  // Rows ask for read slots as soon as they wait. The sequencer holds issue slots only
  // for those that the free slots on their way do not cover, so the port is not left
  // idle while adding passes issue in every cycle.
  logic rows_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || abort_all) begin
      rows_ready <= 1'b0;
      read_slots <= '0;
    end else begin
      rows_ready <= (rows_left != 2'd0);
      read_slots <= (rows_left < credits_counted) ? rows_left : credits_counted;
    end
  end

  assign read_valid = rows_ready & credit_free;

  always_ff @(posedge clk) begin
    read_row <= read_grant ? first_other : first_waiting;
  end

  // ROWS TAKEN AT COMMIT
  // A last-pass row leaves from its write when no row waits, no read is on its way and a
  // credit is free, so a first pass right behind the last one finds its rows free. Once a
  // row waits, the rest leave by reads in scan order. take_ok uses no commit signal, so the
  // late commit verdict gates only the valid bit, the credit and the scan base.
  logic reading;

  assign take_ok = ~waiting & ~reading & credit_free & ~abort_all;
  assign take = commit_valid & commit_last & take_ok;

  // READ DATA TO THE PORT
  logic [6:0] reading_row;
  logic       reading_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      reading <= read_grant;
      drain_valid <= reading | take;
    end
  end

  // The data registers load for any last-pass row that could be taken, so their enable
  // does not wait for the commit verdict.
  always_ff @(posedge clk) begin
    if (read_grant) begin
      reading_row <= read_row;
      reading_last <= last_row[read_row];
    end
    if (reading) begin
      drain_data <= read_data;
      drain_row <= reading_row;
      drain_last <= reading_last;
    end else if (commit_last && take_ok) begin
      drain_data <= commit_data;
      drain_row <= commit_row;
      drain_last <= commit_end;
    end
  end

endmodule
