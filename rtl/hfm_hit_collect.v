// Hit collector from the twelve tiles to the east port.
module hfm_hit_collect #(
  parameter STREAM_SLOTS = 6,
  parameter STREAM_POINTER_BITS = 3,
  parameter OUTPUT_SLOTS = 2,
  parameter OUTPUT_POINTER_BITS = 1
) (
  input  wire         clk,
  input  wire         rst_west_n,
  input  wire         rst_centre_n,
  input  wire         rst_east_n,
  input  wire         port_open,
  input  wire         scan_en,
  input  wire [11:0]  tile_hit_valid,
  input  wire [959:0] tile_hit_data,
  output wire [11:0]  tile_hit_credit,
  output wire         hit_valid,
  input  wire         hit_ready,
  output reg  [79:0]  hit_data
);

  genvar t;

  wire [11:0]  buffer_valid;
  wire [959:0] buffer_data;
  wire [11:0]  tile_pop;

  // PER TILE
  // The spine stage of each tile holds its hit until a merge takes it. The tile sends only with a credit, so the stage is
  // free whenever a hit arrives.
  generate
    for (t = 0; t < 12; t = t + 1) begin : gen_tile
      wire       rst_tile_n = (t < 6) ? rst_west_n : rst_east_n;
      wire       stage_clk;
      reg        held;
      reg [79:0] held_data;

      always @(posedge clk) begin
        if (!rst_tile_n) begin
          held <= 1'b0;
        end else if (tile_hit_valid[t] | tile_pop[t]) begin
          held <= tile_hit_valid[t];
        end
      end

      hfm_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (tile_hit_valid[t] | ~rst_tile_n),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      always @(posedge stage_clk) begin
        held_data <= tile_hit_data[80*t +: 80];
      end

      assign buffer_valid[t] = held;
      assign buffer_data[80*t +: 80] = held_data;

      hfm_credit_source #(
        .SLOTS (1),
        .WIDTH (1)
      ) u_credit (
        .clk          (clk),
        .rst_n        (rst_tile_n),
        .release_slot (tile_pop[t]),
        .credit       (tile_hit_credit[t])
      );

      always @(posedge clk) begin
        if (rst_tile_n) begin
          assert (!(tile_hit_valid[t] && held && !tile_pop[t]));
        end
      end
    end
  endgenerate

  // WEST MERGE
  reg  [STREAM_POINTER_BITS:0] stream_credits;   // free slots of the stream buffer at the east edge
  reg                          merge_valid;
  reg  [79:0]                  merge_data;
  reg  [79:0]                  west_data;
  wire [5:0]                   west_pick;
  wire                         stream_credit_back;
  integer                      i;

  wire stream_open = (stream_credits != {(STREAM_POINTER_BITS+1){1'b0}});

  hfm_round_robin #(
    .WIDTH (6)
  ) u_west_merge (
    .clk     (clk),
    .rst_n   (rst_west_n),
    .request (buffer_valid[5:0] & {6{stream_open}}),
    .grant   (west_pick)
  );

  assign tile_pop[5:0] = west_pick;

  always @* begin
    west_data = 80'd0;
    for (i = 0; i < 6; i = i + 1) begin
      west_data = west_data | ({80{west_pick[i]}} & buffer_data[80*i +: 80]);
    end
  end

  always @(posedge clk) begin
    if (!rst_west_n) begin
      stream_credits <= {(STREAM_POINTER_BITS+1){1'b0}};
      merge_valid <= 1'b0;
    end else begin
      stream_credits <= stream_credits + {{STREAM_POINTER_BITS{1'b0}}, stream_credit_back} - {{STREAM_POINTER_BITS{1'b0}}, |west_pick};
      merge_valid <= |west_pick;
    end
  end

  wire merge_clk;

  hfm_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      ((|west_pick) | ~rst_west_n),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always @(posedge merge_clk) begin
    merge_data <= west_data;
  end

  // CROSSING THE CENTRE
  wire        stream_valid;
  wire [79:0] stream_data;
  wire        stream_credit;

  hfm_hit_stage u_stream_stage (
    .clk        (clk),
    .rst_n      (rst_centre_n),
    .scan_en    (scan_en),
    .valid_in   (merge_valid),
    .data_in    (merge_data),
    .valid_out  (stream_valid),
    .data_out   (stream_data),
    .credit_in  (stream_credit),
    .credit_out (stream_credit_back)
  );

  wire        stream_buffer_valid;
  wire [79:0] stream_buffer_data;
  wire        stream_pop;

  hfm_hit_buffer #(
    .DEPTH        (STREAM_SLOTS),
    .POINTER_BITS (STREAM_POINTER_BITS)
  ) u_stream_buffer (
    .clk       (clk),
    .rst_n     (rst_east_n),
    .scan_en   (scan_en),
    .push      (stream_valid),
    .push_data (stream_data),
    .pop       (stream_pop),
    .valid     (stream_buffer_valid),
    .has_space (),
    .head_data (stream_buffer_data)
  );

  hfm_credit_source #(
    .SLOTS (STREAM_SLOTS),
    .WIDTH (STREAM_POINTER_BITS + 1)
  ) u_stream_credit (
    .clk          (clk),
    .rst_n        (rst_east_n),
    .release_slot (stream_pop),
    .credit       (stream_credit)
  );

  // EAST MERGE
  // The west stream and the six east tiles take turns, so that a west tile gets the same share of the port as an east tile.
  wire        output_space;
  wire        output_valid;
  wire [79:0] output_data;
  wire [5:0]  east_waiting = buffer_valid[11:6] & {6{output_space}};
  wire [1:0]  side_pick;
  wire [5:0]  east_pick;
  reg  [79:0] east_data;

  hfm_round_robin #(
    .WIDTH (2)
  ) u_side_merge (
    .clk     (clk),
    .rst_n   (rst_east_n),
    .request ({stream_buffer_valid & output_space, |east_waiting}),
    .grant   (side_pick)
  );

  hfm_round_robin #(
    .WIDTH (6)
  ) u_east_merge (
    .clk     (clk),
    .rst_n   (rst_east_n),
    .request (east_waiting & {6{side_pick[0]}}),
    .grant   (east_pick)
  );

  assign stream_pop = side_pick[1];
  assign tile_pop[11:6] = east_pick;

  always @* begin
    east_data = {80{stream_pop}} & stream_buffer_data;
    for (i = 0; i < 6; i = i + 1) begin
      east_data = east_data | ({80{east_pick[i]}} & buffer_data[80*(6+i) +: 80]);
    end
  end

  // OUTPUT
  reg  out_valid;
  wire taken = out_valid & port_open & hit_ready;
  wire out_load = ~out_valid | taken;
  wire out_fill = out_load & output_valid;

  hfm_hit_buffer #(
    .DEPTH        (OUTPUT_SLOTS),
    .POINTER_BITS (OUTPUT_POINTER_BITS)
  ) u_output_fifo (
    .clk       (clk),
    .rst_n     (rst_east_n),
    .scan_en   (scan_en),
    .push      (stream_pop | (|east_pick)),
    .push_data (east_data),
    .pop       (out_fill),
    .valid     (output_valid),
    .has_space (output_space),
    .head_data (output_data)
  );

  always @(posedge clk) begin
    if (!rst_east_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= output_valid;
    end
  end

  wire out_clk;

  hfm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_fill | ~rst_east_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    hit_data <= output_data;
  end

  assign hit_valid = out_valid & port_open;

endmodule
