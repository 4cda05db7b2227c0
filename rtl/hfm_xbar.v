// Request queues, bank arbiters and return selects between the twelve tiles and the twenty banks.
module hfm_xbar #(
  parameter CORNER_DEPTH = 4,
  parameter CORNER_POINTER_BITS = 2,
  parameter MIP_DEPTH = 7,
  parameter MIP_POINTER_BITS = 3
) (
  input  wire          clk,
  input  wire          rst_west_n,
  input  wire          rst_centre_n,
  input  wire          rst_east_n,
  input  wire          scan_en,

  // TILES
  input  wire [11:0]   tile_req_valid,
  input  wire [59:0]   tile_req_bank,
  input  wire [95:0]   tile_req_row,
  input  wire [47:0]   tile_req_ray,
  output wire [11:0]   tile_credit_corner,
  output wire [11:0]   tile_credit_mip,
  output wire [11:0]   tile_ret_valid,
  output wire [47:0]   tile_ret_ray,
  output wire [767:0]  tile_ret_data,

  // FILL WRITER
  input  wire [15:0]   fill_corner_write,
  input  wire [7:0]    fill_corner_row,
  input  wire [3:0]    fill_mip_write,
  input  wire [27:0]   fill_mip_row,
  input  wire [63:0]   fill_data,

  // BANKS, CORNER 0..15 THEN MIP 16..19
  output wire [19:0]   bank_ce,
  output wire [19:0]   bank_we,
  output wire [127:0]  corner_addr,
  output wire [27:0]   mip_addr,
  output wire [63:0]   bank_wdata,
  input  wire [1279:0] bank_rdata
);

  genvar t;
  genvar b;

  // Spine stage outputs
  wire [11:0]  spine_valid;
  wire [59:0]  spine_bank;
  wire [95:0]  spine_row;
  wire [47:0]  spine_ray;
  wire [11:0]  credit_corner;
  wire [11:0]  credit_mip;
  wire [11:0]  ret_valid;
  wire [47:0]  ret_ray;
  wire [767:0] ret_data;

  // Queue heads
  wire [11:0]  corner_valid;
  wire [47:0]  corner_bank;
  wire [191:0] corner_select;
  wire [95:0]  corner_row;
  wire [47:0]  corner_ray;
  wire [11:0]  corner_body_empty;
  wire [11:0]  mip_valid;
  wire [23:0]  mip_bank;
  wire [47:0]  mip_select;
  wire [83:0]  mip_row;
  wire [47:0]  mip_ray;

  // Arbitration
  // Corner first: a mip head asks for its bank only while the tile's corner queue is empty, so a tile never gets two grants
  // in one cycle and each queue returns its words in request order.
  wire [11:0]  mip_active = mip_valid & ~corner_valid;
  wire [191:0] corner_request;   // 12 tiles per bank
  wire [191:0] corner_winner;
  wire [47:0]  mip_request;
  wire [47:0]  mip_winner;
  wire [11:0]  corner_won;
  wire [11:0]  mip_won;
  wire [11:0]  corner_grant;
  wire [11:0]  mip_grant;

  // Bank read registers
  reg  [19:0]   read_pending;
  wire [1279:0] bank_q;

  // PER TILE
  generate
    for (t = 0; t < 12; t = t + 1) begin : gen_tile
      wire rst_spine_n = (t < 6) ? rst_west_n : rst_east_n;

      hfm_spine_stage #(
        .SOUTH ((t % 6) >= 3)
      ) u_spine_stage (
        .clk                (clk),
        .rst_n              (rst_spine_n),
        .scan_en            (scan_en),
        .tile_req_valid     (tile_req_valid[t]),
        .tile_req_bank      (tile_req_bank[5*t +: 5]),
        .tile_req_row       (tile_req_row[8*t +: 8]),
        .tile_req_ray       (tile_req_ray[4*t +: 4]),
        .tile_credit_corner (tile_credit_corner[t]),
        .tile_credit_mip    (tile_credit_mip[t]),
        .tile_ret_valid     (tile_ret_valid[t]),
        .tile_ret_ray       (tile_ret_ray[4*t +: 4]),
        .tile_ret_data      (tile_ret_data[64*t +: 64]),
        .req_valid          (spine_valid[t]),
        .req_bank           (spine_bank[5*t +: 5]),
        .req_row            (spine_row[8*t +: 8]),
        .req_ray            (spine_ray[4*t +: 4]),
        .credit_corner      (credit_corner[t]),
        .credit_mip         (credit_mip[t]),
        .ret_valid          (ret_valid[t]),
        .ret_ray            (ret_ray[4*t +: 4]),
        .ret_data           (ret_data[64*t +: 64])
      );

      hfm_request_queue #(
        .DEPTH        (CORNER_DEPTH),
        .POINTER_BITS (CORNER_POINTER_BITS),
        .BANK_BITS    (4),
        .ROW_BITS     (8)
      ) u_corner_queue (
        .clk         (clk),
        .rst_n       (rst_centre_n),
        .scan_en     (scan_en),
        .push        (spine_valid[t] & ~spine_bank[5*t+4]),
        .push_bank   (spine_bank[5*t +: 4]),
        .push_row    (spine_row[8*t +: 8]),
        .push_ray    (spine_ray[4*t +: 4]),
        .pop         (corner_grant[t]),
        .head_valid  (corner_valid[t]),
        .head_bank   (corner_bank[4*t +: 4]),
        .head_select (corner_select[16*t +: 16]),
        .head_row    (corner_row[8*t +: 8]),
        .head_ray    (corner_ray[4*t +: 4]),
        .body_empty  (corner_body_empty[t])
      );

      hfm_request_queue #(
        .DEPTH        (MIP_DEPTH),
        .POINTER_BITS (MIP_POINTER_BITS),
        .BANK_BITS    (2),
        .ROW_BITS     (7)
      ) u_mip_queue (
        .clk         (clk),
        .rst_n       (rst_centre_n),
        .scan_en     (scan_en),
        .push        (spine_valid[t] & spine_bank[5*t+4]),
        .push_bank   (spine_bank[5*t +: 2]),
        .push_row    (spine_row[8*t +: 7]),
        .push_ray    (spine_ray[4*t +: 4]),
        .pop         (mip_grant[t]),
        .head_valid  (mip_valid[t]),
        .head_bank   (mip_bank[2*t +: 2]),
        .head_select (mip_select[4*t +: 4]),
        .head_row    (mip_row[7*t +: 7]),
        .head_ray    (mip_ray[4*t +: 4]),
        .body_empty  ()
      );

      hfm_credit_source #(
        .SLOTS (CORNER_DEPTH),
        .WIDTH (CORNER_POINTER_BITS + 1)
      ) u_corner_credit (
        .clk          (clk),
        .rst_n        (rst_centre_n),
        .release_slot (corner_grant[t]),
        .credit       (credit_corner[t])
      );

      hfm_credit_source #(
        .SLOTS (MIP_DEPTH),
        .WIDTH (MIP_POINTER_BITS + 1)
      ) u_mip_credit (
        .clk          (clk),
        .rst_n        (rst_centre_n),
        .release_slot (mip_grant[t]),
        .credit       (credit_mip[t])
      );

      // COMBINED READS
      // A head is granted when the winner of its bank asks for the same row. Matches are found beside the arbiters, so the
      // grant waits only for the winners.
      wire [11:0] corner_match;
      wire [11:0] mip_match;

      for (b = 0; b < 12; b = b + 1) begin : gen_match
        assign corner_match[b] = (corner_bank[4*t +: 4] == corner_bank[4*b +: 4]) & (corner_row[8*t +: 8] == corner_row[8*b +: 8]);
        assign mip_match[b] = (mip_bank[2*t +: 2] == mip_bank[2*b +: 2]) & (mip_row[7*t +: 7] == mip_row[7*b +: 7]);
      end

      assign corner_grant[t] = corner_valid[t] & (|(corner_won & corner_match));
      assign mip_grant[t] = mip_active[t] & (|(mip_won & mip_match));

      hfm_return_select u_return_select (
        .clk        (clk),
        .rst_n      (rst_centre_n),
        .scan_en    (scan_en),
        .grant      (corner_grant[t] | mip_grant[t]),
        .grant_bank (corner_grant[t] ? {1'b0, corner_bank[4*t +: 4]} : {3'b100, mip_bank[2*t +: 2]}),
        .grant_ray  (corner_grant[t] ? corner_ray[4*t +: 4] : mip_ray[4*t +: 4]),
        .bank_data  (bank_q),
        .ret_valid  (ret_valid[t]),
        .ret_ray    (ret_ray[4*t +: 4]),
        .ret_data   (ret_data[64*t +: 64])
      );

      for (b = 0; b < 16; b = b + 1) begin : gen_corner_request
        assign corner_request[12*b+t] = corner_valid[t] & corner_select[16*t+b] & ~fill_corner_write[b];
      end

      for (b = 0; b < 4; b = b + 1) begin : gen_mip_request
        assign mip_request[12*b+t] = mip_active[t] & mip_select[4*t+b] & ~fill_mip_write[b];
      end
    end
  endgenerate

  // PER BANK
  generate
    for (b = 0; b < 16; b = b + 1) begin : gen_corner_bank
      wire [11:0] winner = corner_winner[12*b +: 12];
      reg  [7:0]  winner_row;
      integer     i;

      hfm_round_robin #(
        .WIDTH (12)
      ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_centre_n),
        .request (corner_request[12*b +: 12]),
        .grant   (corner_winner[12*b +: 12])
      );

      always @* begin
        winner_row = 8'd0;
        for (i = 0; i < 12; i = i + 1) begin
          winner_row = winner_row | ({8{winner[i]}} & corner_row[8*i +: 8]);
        end
      end

      assign corner_addr[8*b +: 8] = fill_corner_write[b] ? fill_corner_row : winner_row;
      assign bank_ce[b] = fill_corner_write[b] | (|corner_request[12*b +: 12]);
      assign bank_we[b] = fill_corner_write[b];
    end

    for (b = 0; b < 4; b = b + 1) begin : gen_mip_bank
      wire [11:0] winner = mip_winner[12*b +: 12];
      reg  [6:0]  winner_row;
      integer     i;

      hfm_round_robin #(
        .WIDTH (12)
      ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_centre_n),
        .request (mip_request[12*b +: 12]),
        .grant   (mip_winner[12*b +: 12])
      );

      always @* begin
        winner_row = 7'd0;
        for (i = 0; i < 12; i = i + 1) begin
          winner_row = winner_row | ({7{winner[i]}} & mip_row[7*i +: 7]);
        end
      end

      assign mip_addr[7*b +: 7] = fill_mip_write[b] ? fill_mip_row[7*b +: 7] : winner_row;
      assign bank_ce[16+b] = fill_mip_write[b] | (|mip_request[12*b +: 12]);
      assign bank_we[16+b] = fill_mip_write[b];
    end

    for (t = 0; t < 12; t = t + 1) begin : gen_won
      wire [15:0] corner_column;
      wire [3:0]  mip_column;

      for (b = 0; b < 16; b = b + 1) begin : gen_corner_column
        assign corner_column[b] = corner_winner[12*b+t];
      end

      for (b = 0; b < 4; b = b + 1) begin : gen_mip_column
        assign mip_column[b] = mip_winner[12*b+t];
      end

      assign corner_won[t] = |corner_column;
      assign mip_won[t] = |mip_column;
    end
  endgenerate

  assign bank_wdata = fill_data;

  // BANK READ REGISTERS
  always @(posedge clk) begin
    if (!rst_centre_n) begin
      read_pending <= 20'd0;
    end else begin
      read_pending <= bank_ce & ~bank_we;
    end
  end

  generate
    for (b = 0; b < 20; b = b + 1) begin : gen_bank_register
      wire       read_clk;
      reg [63:0] data;

      hfm_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending[b] | ~rst_centre_n),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
      );

      always @(posedge read_clk) begin
        data <= bank_rdata[64*b +: 64];
      end

      assign bank_q[64*b +: 64] = data;
    end
  endgenerate

  // CHECKS
  // Every corner request granted without a bank conflict reaches the tile port 6 cycles after it left it. A corner head that waits
  // always lost its bank to a fill or to another row, and no tile gets two grants, so never two returns, in one cycle.
  generate
    for (t = 0; t < 12; t = t + 1) begin : gen_check
      wire [3:0] bank = corner_bank[4*t +: 4];
      wire       bank_taken = fill_corner_write[bank] | (|corner_winner[12*bank +: 12]);

      always @(posedge clk) begin
        if (rst_centre_n) begin
          assert (!(corner_grant[t] && mip_grant[t]));
          assert (!(corner_valid[t] && !corner_grant[t] && !bank_taken));
        end
        if (rst_centre_n && $past(rst_centre_n, 1) && $past(rst_centre_n, 2) && $past(rst_centre_n, 3) && $past(rst_centre_n, 4)
            && $past(rst_centre_n, 5) && $past(rst_centre_n, 6)
            && $past(tile_req_valid[t] && !tile_req_bank[5*t+4], 6)
            && $past(corner_body_empty[t] && (!corner_valid[t] || corner_grant[t]), 5)
            && $past(corner_grant[t], 4)) begin
          assert (tile_ret_valid[t] && tile_ret_ray[4*t +: 4] == $past(tile_req_ray[4*t +: 4], 6));
        end
      end
    end
  endgenerate

endmodule
