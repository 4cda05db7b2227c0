// Bank requests of the tile: corner and mip words for the rays, coarse words for the table, and their returns.
module hfm_tile_fetch #(
  parameter ENTRIES = 8,
  parameter CORNER_SLOTS = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // tile ports
  output reg         req_valid,
  output reg  [4:0]  req_bank,
  output reg  [7:0]  req_row,
  output reg  [3:0]  req_ray,
  input  wire        req_credit_corner,
  input  wire        req_credit_mip,
  input  wire        ret_valid,
  input  wire [3:0]  ret_ray,
  input  wire [63:0] ret_data,

  // request decided in the stepper's second stage, sent in that cycle if it can be
  input  wire        early_valid,
  input  wire [3:0]  early_entry,
  input  wire        early_corner,
  input  wire [2:0]  early_level,
  input  wire [1:0]  early_slot,
  input  wire [4:0]  early_cell_x,
  input  wire [4:0]  early_cell_y,

  // the same request from the stepper's write stage, kept if it was not sent early
  input  wire        new_valid,
  input  wire [3:0]  new_entry,
  input  wire        new_corner,
  input  wire [2:0]  new_level,
  input  wire [1:0]  new_slot,
  input  wire [4:0]  new_cell_x,
  input  wire [4:0]  new_cell_y,

  // coarse table reloads
  input  wire [3:0]  load_slots,
  output reg  [3:0]  slot_loaded,
  output wire        coarse_write,
  output wire [1:0]  coarse_slot,
  output wire [2:0]  coarse_word,
  output wire [63:0] coarse_data,

  // returned words
  output wire        return_valid,
  output wire [3:0]  return_entry,
  output wire        return_corner,
  output wire        return_level_2,
  output wire [5:0]  return_group,
  output wire [1:0]  return_slot,
  output wire [63:0] return_data,

  // corner pool slot of the ray issued to the solver, freed by a solve
  input  wire        solve_issue,
  input  wire [3:0]  solve_entry,
  output reg  [1:0]  solve_slot,

  // a solve that hit, and a new ray in its entry
  input  wire        solve_hit_valid,
  input  wire [3:0]  solve_hit_entry,
  input  wire        clear_valid,
  input  wire [3:0]  clear_entry
);

  localparam COARSE_RAY = 4'd15;

  // PORT REGISTERS
  reg        credit_corner;
  reg        credit_mip;
  reg        returned;
  reg [3:0]  returned_ray;
  reg [63:0] returned_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_corner <= 1'b0;
      credit_mip <= 1'b0;
      returned <= 1'b0;
      returned_ray <= 4'd0;
      returned_data <= 64'd0;
    end else begin
      credit_corner <= req_credit_corner;
      credit_mip <= req_credit_mip;
      returned <= ret_valid;
      returned_ray <= ret_ray;
      returned_data <= ret_data;
    end
  end

  // CREDITS
  reg [4:0] corner_credits;
  reg [4:0] mip_credits;

  // A corner request also needs a free slot of the corner pool for its word.
  reg [CORNER_SLOTS-1:0] corner_free;

  wire corner_open = corner_credits != 5'd0 && corner_free != {CORNER_SLOTS{1'b0}};
  wire mip_open = mip_credits != 5'd0;

  // PENDING REQUESTS
  // A ray has at most one request, which is kept until its word returns.
  reg [ENTRIES-1:0] pending;
  reg [ENTRIES-1:0] waiting;
  reg [ENTRIES-1:0] corner;
  reg [ENTRIES-1:0] level_2;
  reg [1:0]         slot [0:ENTRIES-1];
  reg [4:0]         cell_x [0:ENTRIES-1];
  reg [4:0]         cell_y [0:ENTRIES-1];
  reg [1:0]         corner_slot [0:ENTRIES-1];

  reg [ENTRIES-1:0] candidates;
  integer           e;

  always @(*) begin
    for (e = 0; e < ENTRIES; e = e + 1) begin
      if (new_valid && new_entry == e && !waiting[e]) begin
        candidates[e] = new_corner ? corner_open : mip_open;
      end else begin
        candidates[e] = pending[e] && (corner[e] ? corner_open : mip_open);
      end
    end
  end

  // COARSE LOADER
  // The five words of a slot are read back to back, all on ray 15. Mip words return in request order, so each
  // coarse return belongs to the oldest coarse read out. A slot is not read again while its words are out.
  reg [3:0] load_requests;       // slots to read again
  reg [3:0] load_out;            // slots with words out
  reg       loading;
  reg [1:0] load_slot;
  reg [2:0] load_word;
  reg [1:0] flight_slot [0:3];   // slots with words out, oldest first
  reg [2:0] flight_count;
  reg [2:0] flight_word;         // next word to return of the oldest

  wire coarse_ready = loading && mip_open;
  wire early_ready = early_valid && (early_corner ? corner_open : mip_open);

  // ARBITRATION
  wire       entry_grant_valid;
  wire [3:0] entry_grant;

  // The early request, decided late in the cycle, only overrides the grant, so it stays out of the search.
  hfm_tile_arbiter #(.WIDTH(ENTRIES)) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (coarse_ready ? {ENTRIES{1'b0}} : candidates),
    .accept      (!early_ready),
    .grant_valid (entry_grant_valid),
    .grant_index (entry_grant)
  );

  wire grant_new = new_valid && new_entry == entry_grant;

  reg       stored_corner;
  reg       stored_level_2;
  reg [1:0] stored_slot;
  reg [4:0] stored_x;
  reg [4:0] stored_y;

  always @(*) begin
    stored_corner = 1'b0;
    stored_level_2 = 1'b0;
    stored_slot = 2'd0;
    stored_x = 5'd0;
    stored_y = 5'd0;
    for (e = 0; e < ENTRIES; e = e + 1) begin
      if (entry_grant == e) begin
        stored_corner = corner[e];
        stored_level_2 = level_2[e];
        stored_slot = slot[e];
        stored_x = cell_x[e];
        stored_y = cell_y[e];
      end
    end
  end

  // An early request goes ahead of the stored ones.
  wire       grant_corner = early_ready ? early_corner : grant_new ? new_corner : stored_corner;
  wire       grant_level_2 = early_ready ? early_level == 3'd2 : grant_new ? new_level == 3'd2 : stored_level_2;
  wire [1:0] grant_slot = early_ready ? early_slot : grant_new ? new_slot : stored_slot;
  wire [4:0] grant_x = early_ready ? early_cell_x : grant_new ? new_cell_x : stored_x;
  wire [4:0] grant_y = early_ready ? early_cell_y : grant_new ? new_cell_y : stored_y;
  wire [3:0] grant_entry = early_ready ? early_entry : entry_grant;

  // ADDRESSES
  // corner: bank {y1:0, x1:0}, row {slot, y4:2, x4:2}
  // level 1 group (x4:2, y4:2): bank 16 + {y2, x2}, row {slot, y4:3, x4:3}
  // level 2 group (x4:3, y4:3), copy A: bank 16 + {y3, x3}, row 64 + {slot, y4, x4}
  // coarse word k: bank 16 + k mod 4, row 96 + {slot, k == 4}
  reg [4:0] grant_bank;
  reg [7:0] grant_row;

  always @(*) begin
    if (grant_corner) begin
      grant_bank = {1'b0, grant_y[1:0], grant_x[1:0]};
      grant_row = {grant_slot, grant_y[4:2], grant_x[4:2]};
    end else if (grant_level_2) begin
      grant_bank = {3'b100, grant_y[3], grant_x[3]};
      grant_row = {4'b0100, grant_slot, grant_y[4], grant_x[4]};
    end else begin
      grant_bank = {3'b100, grant_y[2], grant_x[2]};
      grant_row = {2'b00, grant_slot, grant_y[4:3], grant_x[4:3]};
    end
  end

  wire issue_coarse = coarse_ready;
  wire issue_entry = !coarse_ready && (early_ready || entry_grant_valid);
  wire take_corner = issue_entry && grant_corner;
  wire take_mip = issue_coarse || (issue_entry && !grant_corner);

  // RETURNS
  wire returned_coarse = returned && returned_ray == COARSE_RAY;
  wire returned_entry = returned && returned_ray != COARSE_RAY;

  assign coarse_write = returned_coarse;
  assign coarse_slot = flight_slot[0];
  assign coarse_word = flight_word;
  assign coarse_data = returned_data;

  wire flight_done = returned_coarse && flight_word == 3'd4;

  reg       returned_corner;
  reg       returned_level_2;
  reg [4:0] returned_x;
  reg [4:0] returned_y;
  reg       returned_waiting;
  reg [1:0] returned_slot;
  reg       returned_hit_found;

  // RAYS WITH A HIT
  // A ray whose solve hit marches no further, so the corner word that it fetched while the solve was in flight is
  // not needed. Its pool slot is given back at once if the word is in, else when the word returns.
  reg [ENTRIES-1:0] hit_found;
  reg [ENTRIES-1:0] holding;       // corner word in the pool, not yet solved
  reg               hit_holding;
  reg [1:0]         hit_slot;

  always @(*) begin
    returned_slot = 2'd0;
    returned_hit_found = 1'b0;
    hit_holding = 1'b0;
    hit_slot = 2'd0;
    solve_slot = 2'd0;
    returned_corner = 1'b0;
    returned_level_2 = 1'b0;
    returned_x = 5'd0;
    returned_y = 5'd0;
    returned_waiting = 1'b0;
    for (e = 0; e < ENTRIES; e = e + 1) begin
      if (returned_ray == e) begin
        returned_corner = corner[e];
        returned_level_2 = level_2[e];
        returned_x = cell_x[e];
        returned_y = cell_y[e];
        returned_waiting = waiting[e];
        returned_slot = corner_slot[e];
        returned_hit_found = hit_found[e] || (solve_hit_valid && solve_hit_entry == e);
      end
      if (solve_hit_entry == e) begin
        hit_holding = holding[e];
        hit_slot = corner_slot[e];
      end
      if (solve_entry == e) begin
        solve_slot = corner_slot[e];
      end
    end
  end

  // first free slot of the corner pool
  reg [1:0] free_slot;
  integer   c;

  always @(*) begin
    free_slot = 2'd0;
    for (c = CORNER_SLOTS - 1; c >= 0; c = c - 1) begin
      if (corner_free[c]) begin
        free_slot = c[1:0];
      end
    end
  end

  wire hit_release = solve_hit_valid && hit_holding;
  wire return_release = returned_entry && returned_corner && returned_hit_found;

  assign return_valid = returned_entry;
  assign return_entry = returned_ray;
  assign return_corner = returned_corner;
  assign return_level_2 = returned_level_2;
  assign return_group = returned_level_2 ? {2'b00, returned_y[4:3], returned_x[4:3]} : {returned_y[4:2], returned_x[4:2]};
  assign return_slot = returned_slot;
  assign return_data = returned_data;

  // REQUEST FIELDS
  // One gate serves every entry, since slot and the cells are arrays, which must stay on a single clock. It opens
  // on a grant or on a new request that finds no request out, and each entry still picks its own write.
  wire new_waiting = (waiting & ({{(ENTRIES-1){1'b0}}, 1'b1} << new_entry)) != {ENTRIES{1'b0}};
  wire request_clock;

  hfm_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue_entry | (new_valid & ~new_waiting) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always @(posedge request_clock) begin
    for (e = 0; e < ENTRIES; e = e + 1) begin
      if (!rst_n) begin
        corner[e] <= 1'b0;
        level_2[e] <= 1'b0;
        slot[e] <= 2'd0;
        cell_x[e] <= 5'd0;
        cell_y[e] <= 5'd0;
      end else if (issue_entry && grant_entry == e) begin
        corner[e] <= grant_corner;
        level_2[e] <= grant_level_2;
        slot[e] <= grant_slot;
        cell_x[e] <= grant_x;
        cell_y[e] <= grant_y;
      end else if (new_valid && new_entry == e && !waiting[e]) begin
        corner[e] <= new_corner;
        level_2[e] <= new_level == 3'd2;
        slot[e] <= new_slot;
        cell_x[e] <= new_cell_x;
        cell_y[e] <= new_cell_y;
      end
    end
  end

  // STATE
  reg       load_start;
  reg [1:0] load_first;
  integer   s;

  always @(*) begin
    load_start = 1'b0;
    load_first = 2'd0;
    for (s = 3; s >= 0; s = s - 1) begin
      if (load_requests[s] && !load_out[s]) begin
        load_start = !loading;
        load_first = s[1:0];
      end
    end
  end

  wire [2:0] flight_push = flight_count - {2'd0, flight_done};

  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_bank <= 5'd0;
      req_row <= 8'd0;
      req_ray <= 4'd0;
      corner_credits <= 5'd0;
      mip_credits <= 5'd0;
      pending <= {ENTRIES{1'b0}};
      waiting <= {ENTRIES{1'b0}};
      for (e = 0; e < ENTRIES; e = e + 1) begin
        corner_slot[e] <= 2'd0;
      end
      hit_found <= {ENTRIES{1'b0}};
      holding <= {ENTRIES{1'b0}};
      corner_free <= {CORNER_SLOTS{1'b1}};
      load_requests <= 4'd0;
      load_out <= 4'd0;
      loading <= 1'b0;
      load_slot <= 2'd0;
      load_word <= 3'd0;
      for (s = 0; s < 4; s = s + 1) begin
        flight_slot[s] <= 2'd0;
      end
      flight_count <= 3'd0;
      flight_word <= 3'd0;
      slot_loaded <= 4'd0;
    end else begin
      // request register
      req_valid <= issue_coarse || issue_entry;
      req_bank <= issue_coarse ? {3'b100, load_word[1:0]} : grant_bank;
      req_row <= issue_coarse ? {5'b01100, load_slot, load_word == 3'd4} : grant_row;
      req_ray <= issue_coarse ? COARSE_RAY : grant_entry;

      corner_credits <= corner_credits + {4'd0, credit_corner} - {4'd0, take_corner};
      mip_credits <= mip_credits + {4'd0, credit_mip} - {4'd0, take_mip};

      // ray requests
      for (e = 0; e < ENTRIES; e = e + 1) begin
        if (take_corner && grant_entry == e) begin
          corner_slot[e] <= free_slot;
        end

        if (issue_entry && grant_entry == e) begin
          pending[e] <= 1'b0;
          waiting[e] <= 1'b1;
        end else if (new_valid && new_entry == e && !waiting[e]) begin
          pending[e] <= 1'b1;
        end

        if (returned_entry && returned_ray == e) begin
          waiting[e] <= 1'b0;
        end

        if (clear_valid && clear_entry == e) begin
          hit_found[e] <= 1'b0;
        end else if (solve_hit_valid && solve_hit_entry == e) begin
          hit_found[e] <= 1'b1;
        end

        if (returned_entry && returned_corner && returned_ray == e && !return_release) begin
          holding[e] <= 1'b1;
        end else if ((solve_issue && solve_entry == e) || (hit_release && solve_hit_entry == e)) begin
          holding[e] <= 1'b0;
        end
      end

      // corner pool
      for (c = 0; c < CORNER_SLOTS; c = c + 1) begin
        if (take_corner && free_slot == c) begin
          corner_free[c] <= 1'b0;
        end
        if ((solve_issue && solve_slot == c) || (hit_release && hit_slot == c) || (return_release && returned_slot == c)) begin
          corner_free[c] <= 1'b1;
        end
      end

      // coarse reads
      if (issue_coarse) begin
        load_word <= load_word + 3'd1;
        if (load_word == 3'd4) begin
          loading <= 1'b0;
        end
      end

      if (load_start) begin
        loading <= 1'b1;
        load_slot <= load_first;
        load_word <= 3'd0;
        load_requests[load_first] <= 1'b0;
        load_out[load_first] <= 1'b1;
      end

      // coarse returns
      if (returned_coarse) begin
        flight_word <= (flight_word == 3'd4) ? 3'd0 : flight_word + 3'd1;
      end

      if (flight_done) begin
        load_out[flight_slot[0]] <= 1'b0;
        slot_loaded[flight_slot[0]] <= !load_requests[flight_slot[0]];
        for (s = 0; s < 3; s = s + 1) begin
          flight_slot[s] <= flight_slot[s + 1];
        end
      end

      if (load_start) begin
        for (s = 0; s < 4; s = s + 1) begin
          if (flight_push == s) begin
            flight_slot[s] <= load_first;
          end
        end
      end

      flight_count <= flight_count + {2'd0, load_start} - {2'd0, flight_done};

      // A configuration packet always wins over the end of a load of the same slot.
      for (s = 0; s < 4; s = s + 1) begin
        if (load_slots[s]) begin
          load_requests[s] <= 1'b1;
          slot_loaded[s] <= 1'b0;
        end
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(returned_entry && !returned_waiting))
        else $error("fetch: return for entry %0d, which has no request out", returned_ray);
      assert (!(returned_coarse && flight_count == 3'd0))
        else $error("fetch: coarse return with no coarse read out");
      assert (!(new_valid && (pending & ({{(ENTRIES-1){1'b0}}, 1'b1} << new_entry)) != {ENTRIES{1'b0}}))
        else $error("fetch: second request of entry %0d", new_entry);
      assert (!(early_valid && ((pending | waiting) & ({{(ENTRIES-1){1'b0}}, 1'b1} << early_entry)) != {ENTRIES{1'b0}}))
        else $error("fetch: early request of entry %0d, which has one already", early_entry);
      assert (!(take_corner && !corner_open) && !(take_mip && !mip_open))
        else $error("fetch: request without a credit");
      assert (!(solve_issue && (corner_free[solve_slot] || !holding[solve_entry])))
        else $error("fetch: solve of entry %0d with no corner word", solve_entry);
    end
  end

endmodule
