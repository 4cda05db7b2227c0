// Top level of Murex-HFM with the twelve marcher tiles, the twenty banks and the top's own units.
module hfm_top (
  input  wire         clk,
  input  wire         rst_n,

  // RAYS, WEST
  input  wire         ray_valid,
  output wire         ray_ready,
  input  wire [175:0] ray_data,

  // HITS, EAST
  output wire         hit_valid,
  input  wire         hit_ready,
  output wire [79:0]  hit_data,

  // FILL, NORTH
  input  wire         fill_valid,
  output wire         fill_ready,
  input  wire [12:0]  fill_addr,
  input  wire [63:0]  fill_data,

  // SCAN, SOUTH
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // RESET PIPELINE
  // Stage A is the port register, stage B runs along the spine and stage C is the tile's own input register or, for the top's
  // logic, the third register here. The copies per region stand at the intake, at the centre and at the east edge.
  reg        rst_a_west_n;
  reg        rst_a_centre_n;
  reg        rst_a_east_n;
  reg        rst_b_west_n;
  reg        rst_b_centre_n;
  reg        rst_b_east_n;
  reg [11:0] rst_b_tile_n;
  reg        rst_c_west_n;
  reg        rst_c_centre_n;
  reg        rst_c_east_n;

  always @(posedge clk) begin
    rst_a_west_n <= rst_n;
    rst_a_centre_n <= rst_n;
    rst_a_east_n <= rst_n;
    rst_b_west_n <= rst_a_west_n;
    rst_b_centre_n <= rst_a_centre_n;
    rst_b_east_n <= rst_a_east_n;
    rst_b_tile_n <= {{6{rst_a_east_n}}, {6{rst_a_west_n}}};
    rst_c_west_n <= rst_b_west_n;
    rst_c_centre_n <= rst_b_centre_n;
    rst_c_east_n <= rst_b_east_n;
  end

  // PORT GATING
  // A port closes at the edge that samples rst_n low and stays closed while stages B and C carry the reset, so each port
  // register equals stage A AND stage B AND stage C of its region. Stage A alone would reopen the port one cycle after a
  // one-cycle reset, two cycles before the port's own register is cleared.
  reg port_open_west;
  reg port_open_centre;
  reg port_open_east;

  always @(posedge clk) begin
    port_open_west <= rst_n & rst_a_west_n & rst_b_west_n;
    port_open_centre <= rst_n & rst_a_centre_n & rst_b_centre_n;
    port_open_east <= rst_n & rst_a_east_n & rst_b_east_n;
  end

  // TILE NETS, TILE t IN BITS [w*t +: w]
  wire [11:0]  disp_valid;
  wire [159:0] west_packet;
  wire [159:0] east_packet;
  wire [11:0]  disp_credit;
  wire [11:0]  req_valid;
  wire [59:0]  req_bank;
  wire [95:0]  req_row;
  wire [47:0]  req_ray;
  wire [11:0]  req_credit_corner;
  wire [11:0]  req_credit_mip;
  wire [11:0]  ret_valid;
  wire [47:0]  ret_ray;
  wire [767:0] ret_data;
  wire [11:0]  tile_hit_valid;
  wire [959:0] tile_hit_data;
  wire [11:0]  tile_hit_credit;
  wire [47:0]  tile_scan_in;
  wire [47:0]  tile_scan_out;

  // INTAKE AND DISPATCH BUS
  // The intake's packet register feeds the west tiles. Two spine stages carry the bus to the east tiles, and their entry
  // credits come back through the same stages.
  wire [11:0]  intake_valid;
  wire [5:0]   middle_valid;
  wire [159:0] middle_packet;
  wire [5:0]   middle_credit;
  wire [5:0]   east_credit;

  hfm_intake u_intake (
    .clk            (clk),
    .rst_n          (rst_c_west_n),
    .port_open      (port_open_west),
    .scan_en        (scan_en),
    .ray_valid      (ray_valid),
    .ray_ready      (ray_ready),
    .ray_data       (ray_data),
    .credit         ({middle_credit, disp_credit[5:0]}),
    .dispatch_valid (intake_valid),
    .packet         (west_packet)
  );

  assign disp_valid[5:0] = intake_valid[5:0];

  hfm_dispatch_stage u_dispatch_stage_1 (
    .clk        (clk),
    .rst_n      (rst_c_west_n),
    .scan_en    (scan_en),
    .valid_in   (intake_valid[11:6]),
    .packet_in  (west_packet),
    .valid_out  (middle_valid),
    .packet_out (middle_packet),
    .credit_in  (east_credit),
    .credit_out (middle_credit)
  );

  hfm_dispatch_stage u_dispatch_stage_2 (
    .clk        (clk),
    .rst_n      (rst_c_centre_n),
    .scan_en    (scan_en),
    .valid_in   (middle_valid),
    .packet_in  (middle_packet),
    .valid_out  (disp_valid[11:6]),
    .packet_out (east_packet),
    .credit_in  (disp_credit[11:6]),
    .credit_out (east_credit)
  );

  // FILL WRITER
  wire [15:0] fill_corner_write;
  wire [7:0]  fill_corner_row;
  wire [3:0]  fill_mip_write;
  wire [27:0] fill_mip_row;
  wire [63:0] fill_word;

  hfm_fill_writer u_fill_writer (
    .clk          (clk),
    .rst_n        (rst_c_centre_n),
    .port_open    (port_open_centre),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .corner_write (fill_corner_write),
    .corner_row   (fill_corner_row),
    .mip_write    (fill_mip_write),
    .mip_row      (fill_mip_row),
    .write_data   (fill_word)
  );

  // CROSSBAR
  wire [19:0]   bank_ce;
  wire [19:0]   bank_we;
  wire [127:0]  corner_addr;
  wire [27:0]   mip_addr;
  wire [63:0]   bank_wdata;
  wire [1279:0] bank_rdata;

  hfm_xbar u_xbar (
    .clk                (clk),
    .rst_west_n         (rst_c_west_n),
    .rst_centre_n       (rst_c_centre_n),
    .rst_east_n         (rst_c_east_n),
    .scan_en            (scan_en),
    .tile_req_valid     (req_valid),
    .tile_req_bank      (req_bank),
    .tile_req_row       (req_row),
    .tile_req_ray       (req_ray),
    .tile_credit_corner (req_credit_corner),
    .tile_credit_mip    (req_credit_mip),
    .tile_ret_valid     (ret_valid),
    .tile_ret_ray       (ret_ray),
    .tile_ret_data      (ret_data),
    .fill_corner_write  (fill_corner_write),
    .fill_corner_row    (fill_corner_row),
    .fill_mip_write     (fill_mip_write),
    .fill_mip_row       (fill_mip_row),
    .fill_data          (fill_word),
    .bank_ce            (bank_ce),
    .bank_we            (bank_we),
    .corner_addr        (corner_addr),
    .mip_addr           (mip_addr),
    .bank_wdata         (bank_wdata),
    .bank_rdata         (bank_rdata)
  );

  // BANKS

  hfm_sram_256x64 u_corner_bank_0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (corner_addr[7:0]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[63:0])
  );

  hfm_sram_256x64 u_corner_bank_1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (corner_addr[15:8]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[127:64])
  );

  hfm_sram_256x64 u_corner_bank_2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (corner_addr[23:16]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[191:128])
  );

  hfm_sram_256x64 u_corner_bank_3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (corner_addr[31:24]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[255:192])
  );

  hfm_sram_256x64 u_corner_bank_4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (corner_addr[39:32]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[319:256])
  );

  hfm_sram_256x64 u_corner_bank_5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (corner_addr[47:40]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[383:320])
  );

  hfm_sram_256x64 u_corner_bank_6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (corner_addr[55:48]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[447:384])
  );

  hfm_sram_256x64 u_corner_bank_7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (corner_addr[63:56]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[511:448])
  );

  hfm_sram_256x64 u_corner_bank_8 (
    .clk   (clk),
    .ce    (bank_ce[8]),
    .we    (bank_we[8]),
    .addr  (corner_addr[71:64]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[575:512])
  );

  hfm_sram_256x64 u_corner_bank_9 (
    .clk   (clk),
    .ce    (bank_ce[9]),
    .we    (bank_we[9]),
    .addr  (corner_addr[79:72]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[639:576])
  );

  hfm_sram_256x64 u_corner_bank_10 (
    .clk   (clk),
    .ce    (bank_ce[10]),
    .we    (bank_we[10]),
    .addr  (corner_addr[87:80]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[703:640])
  );

  hfm_sram_256x64 u_corner_bank_11 (
    .clk   (clk),
    .ce    (bank_ce[11]),
    .we    (bank_we[11]),
    .addr  (corner_addr[95:88]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[767:704])
  );

  hfm_sram_256x64 u_corner_bank_12 (
    .clk   (clk),
    .ce    (bank_ce[12]),
    .we    (bank_we[12]),
    .addr  (corner_addr[103:96]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[831:768])
  );

  hfm_sram_256x64 u_corner_bank_13 (
    .clk   (clk),
    .ce    (bank_ce[13]),
    .we    (bank_we[13]),
    .addr  (corner_addr[111:104]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[895:832])
  );

  hfm_sram_256x64 u_corner_bank_14 (
    .clk   (clk),
    .ce    (bank_ce[14]),
    .we    (bank_we[14]),
    .addr  (corner_addr[119:112]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[959:896])
  );

  hfm_sram_256x64 u_corner_bank_15 (
    .clk   (clk),
    .ce    (bank_ce[15]),
    .we    (bank_we[15]),
    .addr  (corner_addr[127:120]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1023:960])
  );

  hfm_sram_128x64 u_mip_bank_0 (
    .clk   (clk),
    .ce    (bank_ce[16]),
    .we    (bank_we[16]),
    .addr  (mip_addr[6:0]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1087:1024])
  );

  hfm_sram_128x64 u_mip_bank_1 (
    .clk   (clk),
    .ce    (bank_ce[17]),
    .we    (bank_we[17]),
    .addr  (mip_addr[13:7]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1151:1088])
  );

  hfm_sram_128x64 u_mip_bank_2 (
    .clk   (clk),
    .ce    (bank_ce[18]),
    .we    (bank_we[18]),
    .addr  (mip_addr[20:14]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1215:1152])
  );

  hfm_sram_128x64 u_mip_bank_3 (
    .clk   (clk),
    .ce    (bank_ce[19]),
    .we    (bank_we[19]),
    .addr  (mip_addr[27:21]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1279:1216])
  );

  // HIT COLLECTOR
  hfm_hit_collect u_hit_collect (
    .clk             (clk),
    .rst_west_n      (rst_c_west_n),
    .rst_centre_n    (rst_c_centre_n),
    .rst_east_n      (rst_c_east_n),
    .port_open       (port_open_east),
    .scan_en         (scan_en),
    .tile_hit_valid  (tile_hit_valid),
    .tile_hit_data   (tile_hit_data),
    .tile_hit_credit (tile_hit_credit),
    .hit_valid       (hit_valid),
    .hit_ready       (hit_ready),
    .hit_data        (hit_data)
  );

  // SCAN
  // Top chain k runs through tile chains 3k, 3k+1 and 3k+2. Tile chain j is chain j mod 4 of tile j / 4.
  genvar k;

  generate
    for (k = 0; k < 16; k = k + 1) begin : gen_scan
      assign tile_scan_in[3*k] = scan_in[k];
      assign tile_scan_in[3*k+1] = tile_scan_out[3*k];
      assign tile_scan_in[3*k+2] = tile_scan_out[3*k+1];
      assign scan_out[k] = tile_scan_out[3*k+2];
    end
  endgenerate

  // TILES
  // North-west row 0..2, south-west row 3..5, north-east row 6..8, south-east row 9..11, each row from west to east.

  hfm_tile u_tile_0 (
    .clk               (clk),
    .rst_n             (rst_b_tile_n[0]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[3:0]),
    .scan_out          (tile_scan_out[3:0]),
    .disp_valid        (disp_valid[0]),
    .disp_packet       (west_packet),
    .disp_credit       (disp_credit[0]),
    .req_valid         (req_valid[0]),
    .req_bank          (req_bank[4:0]),
    .req_row           (req_row[7:0]),
    .req_ray           (req_ray[3:0]),
    .req_credit_corner (req_credit_corner[0]),
    .req_credit_mip    (req_credit_mip[0]),
    .ret_valid         (ret_valid[0]),
    .ret_ray           (ret_ray[3:0]),
    .ret_data          (ret_data[63:0]),
    .hit_valid         (tile_hit_valid[0]),
    .hit_data          (tile_hit_data[79:0]),
    .hit_credit        (tile_hit_credit[0])
  );

  hfm_tile u_tile_1 (
    .clk               (clk),
    .rst_n             (rst_b_tile_n[1]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[7:4]),
    .scan_out          (tile_scan_out[7:4]),
    .disp_valid        (disp_valid[1]),
    .disp_packet       (west_packet),
    .disp_credit       (disp_credit[1]),
    .req_valid         (req_valid[1]),
    .req_bank          (req_bank[9:5]),
    .req_row           (req_row[15:8]),
    .req_ray           (req_ray[7:4]),
    .req_credit_corner (req_credit_corner[1]),
    .req_credit_mip    (req_credit_mip[1]),
    .ret_valid         (ret_valid[1]),
    .ret_ray           (ret_ray[7:4]),
    .ret_data          (ret_data[127:64]),
    .hit_valid         (tile_hit_valid[1]),
    .hit_data          (tile_hit_data[159:80]),
    .hit_credit        (tile_hit_credit[1])
  );

  hfm_tile u_tile_2 (
    .clk               (clk),
    .rst_n             (rst_b_tile_n[2]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[11:8]),
    .scan_out          (tile_scan_out[11:8]),
    .disp_valid        (disp_valid[2]),
    .disp_packet       (west_packet),
    .disp_credit       (disp_credit[2]),
    .req_valid         (req_valid[2]),
    .req_bank          (req_bank[14:10]),
    .req_row           (req_row[23:16]),
    .req_ray           (req_ray[11:8]),
    .req_credit_corner (req_credit_corner[2]),
    .req_credit_mip    (req_credit_mip[2]),
    .ret_valid         (ret_valid[2]),
    .ret_ray           (ret_ray[11:8]),
    .ret_data          (ret_data[191:128]),
    .hit_valid         (tile_hit_valid[2]),
    .hit_data          (tile_hit_data[239:160]),
    .hit_credit        (tile_hit_credit[2])
  );

  hfm_tile u_tile_3 (
    .clk               (clk),
    .rst_n             (rst_b_tile_n[3]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[15:12]),
    .scan_out          (tile_scan_out[15:12]),
    .disp_valid        (disp_valid[3]),
    .disp_packet       (west_packet),
    .disp_credit       (disp_credit[3]),
    .req_valid         (req_valid[3]),
    .req_bank          (req_bank[19:15]),
    .req_row           (req_row[31:24]),
    .req_ray           (req_ray[15:12]),
    .req_credit_corner (req_credit_corner[3]),
    .req_credit_mip    (req_credit_mip[3]),
    .ret_valid         (ret_valid[3]),
    .ret_ray           (ret_ray[15:12]),
    .ret_data          (ret_data[255:192]),
    .hit_valid         (tile_hit_valid[3]),
    .hit_data          (tile_hit_data[319:240]),
    .hit_credit        (tile_hit_credit[3])
  );

  hfm_tile u_tile_4 (
    .clk               (clk),
    .rst_n             (rst_b_tile_n[4]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[19:16]),
    .scan_out          (tile_scan_out[19:16]),
    .disp_valid        (disp_valid[4]),
    .disp_packet       (west_packet),
    .disp_credit       (disp_credit[4]),
    .req_valid         (req_valid[4]),
    .req_bank          (req_bank[24:20]),
    .req_row           (req_row[39:32]),
    .req_ray           (req_ray[19:16]),
    .req_credit_corner (req_credit_corner[4]),
    .req_credit_mip    (req_credit_mip[4]),
    .ret_valid         (ret_valid[4]),
    .ret_ray           (ret_ray[19:16]),
    .ret_data          (ret_data[319:256]),
    .hit_valid         (tile_hit_valid[4]),
    .hit_data          (tile_hit_data[399:320]),
    .hit_credit        (tile_hit_credit[4])
  );

  hfm_tile u_tile_5 (
    .clk               (clk),
    .rst_n             (rst_b_tile_n[5]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[23:20]),
    .scan_out          (tile_scan_out[23:20]),
    .disp_valid        (disp_valid[5]),
    .disp_packet       (west_packet),
    .disp_credit       (disp_credit[5]),
    .req_valid         (req_valid[5]),
    .req_bank          (req_bank[29:25]),
    .req_row           (req_row[47:40]),
    .req_ray           (req_ray[23:20]),
    .req_credit_corner (req_credit_corner[5]),
    .req_credit_mip    (req_credit_mip[5]),
    .ret_valid         (ret_valid[5]),
    .ret_ray           (ret_ray[23:20]),
    .ret_data          (ret_data[383:320]),
    .hit_valid         (tile_hit_valid[5]),
    .hit_data          (tile_hit_data[479:400]),
    .hit_credit        (tile_hit_credit[5])
  );

  hfm_tile u_tile_6 (
    .clk               (clk),
    .rst_n             (rst_b_tile_n[6]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[27:24]),
    .scan_out          (tile_scan_out[27:24]),
    .disp_valid        (disp_valid[6]),
    .disp_packet       (east_packet),
    .disp_credit       (disp_credit[6]),
    .req_valid         (req_valid[6]),
    .req_bank          (req_bank[34:30]),
    .req_row           (req_row[55:48]),
    .req_ray           (req_ray[27:24]),
    .req_credit_corner (req_credit_corner[6]),
    .req_credit_mip    (req_credit_mip[6]),
    .ret_valid         (ret_valid[6]),
    .ret_ray           (ret_ray[27:24]),
    .ret_data          (ret_data[447:384]),
    .hit_valid         (tile_hit_valid[6]),
    .hit_data          (tile_hit_data[559:480]),
    .hit_credit        (tile_hit_credit[6])
  );

  hfm_tile u_tile_7 (
    .clk               (clk),
    .rst_n             (rst_b_tile_n[7]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[31:28]),
    .scan_out          (tile_scan_out[31:28]),
    .disp_valid        (disp_valid[7]),
    .disp_packet       (east_packet),
    .disp_credit       (disp_credit[7]),
    .req_valid         (req_valid[7]),
    .req_bank          (req_bank[39:35]),
    .req_row           (req_row[63:56]),
    .req_ray           (req_ray[31:28]),
    .req_credit_corner (req_credit_corner[7]),
    .req_credit_mip    (req_credit_mip[7]),
    .ret_valid         (ret_valid[7]),
    .ret_ray           (ret_ray[31:28]),
    .ret_data          (ret_data[511:448]),
    .hit_valid         (tile_hit_valid[7]),
    .hit_data          (tile_hit_data[639:560]),
    .hit_credit        (tile_hit_credit[7])
  );

  hfm_tile u_tile_8 (
    .clk               (clk),
    .rst_n             (rst_b_tile_n[8]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[35:32]),
    .scan_out          (tile_scan_out[35:32]),
    .disp_valid        (disp_valid[8]),
    .disp_packet       (east_packet),
    .disp_credit       (disp_credit[8]),
    .req_valid         (req_valid[8]),
    .req_bank          (req_bank[44:40]),
    .req_row           (req_row[71:64]),
    .req_ray           (req_ray[35:32]),
    .req_credit_corner (req_credit_corner[8]),
    .req_credit_mip    (req_credit_mip[8]),
    .ret_valid         (ret_valid[8]),
    .ret_ray           (ret_ray[35:32]),
    .ret_data          (ret_data[575:512]),
    .hit_valid         (tile_hit_valid[8]),
    .hit_data          (tile_hit_data[719:640]),
    .hit_credit        (tile_hit_credit[8])
  );

  hfm_tile u_tile_9 (
    .clk               (clk),
    .rst_n             (rst_b_tile_n[9]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[39:36]),
    .scan_out          (tile_scan_out[39:36]),
    .disp_valid        (disp_valid[9]),
    .disp_packet       (east_packet),
    .disp_credit       (disp_credit[9]),
    .req_valid         (req_valid[9]),
    .req_bank          (req_bank[49:45]),
    .req_row           (req_row[79:72]),
    .req_ray           (req_ray[39:36]),
    .req_credit_corner (req_credit_corner[9]),
    .req_credit_mip    (req_credit_mip[9]),
    .ret_valid         (ret_valid[9]),
    .ret_ray           (ret_ray[39:36]),
    .ret_data          (ret_data[639:576]),
    .hit_valid         (tile_hit_valid[9]),
    .hit_data          (tile_hit_data[799:720]),
    .hit_credit        (tile_hit_credit[9])
  );

  hfm_tile u_tile_10 (
    .clk               (clk),
    .rst_n             (rst_b_tile_n[10]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[43:40]),
    .scan_out          (tile_scan_out[43:40]),
    .disp_valid        (disp_valid[10]),
    .disp_packet       (east_packet),
    .disp_credit       (disp_credit[10]),
    .req_valid         (req_valid[10]),
    .req_bank          (req_bank[54:50]),
    .req_row           (req_row[87:80]),
    .req_ray           (req_ray[43:40]),
    .req_credit_corner (req_credit_corner[10]),
    .req_credit_mip    (req_credit_mip[10]),
    .ret_valid         (ret_valid[10]),
    .ret_ray           (ret_ray[43:40]),
    .ret_data          (ret_data[703:640]),
    .hit_valid         (tile_hit_valid[10]),
    .hit_data          (tile_hit_data[879:800]),
    .hit_credit        (tile_hit_credit[10])
  );

  hfm_tile u_tile_11 (
    .clk               (clk),
    .rst_n             (rst_b_tile_n[11]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[47:44]),
    .scan_out          (tile_scan_out[47:44]),
    .disp_valid        (disp_valid[11]),
    .disp_packet       (east_packet),
    .disp_credit       (disp_credit[11]),
    .req_valid         (req_valid[11]),
    .req_bank          (req_bank[59:55]),
    .req_row           (req_row[95:88]),
    .req_ray           (req_ray[47:44]),
    .req_credit_corner (req_credit_corner[11]),
    .req_credit_mip    (req_credit_mip[11]),
    .ret_valid         (ret_valid[11]),
    .ret_ray           (ret_ray[47:44]),
    .ret_data          (ret_data[767:704]),
    .hit_valid         (tile_hit_valid[11]),
    .hit_data          (tile_hit_data[959:880]),
    .hit_credit        (tile_hit_credit[11])
  );

endmodule
