// Ray port, tile choice by free entries and the west end of the dispatch bus.
module hfm_intake (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         port_open,
  input  wire         scan_en,
  input  wire         ray_valid,
  output wire         ray_ready,
  input  wire [175:0] ray_data,
  input  wire [11:0]  credit,        // one entry freed, per tile
  output wire [11:0]  dispatch_valid,
  output wire [159:0] packet
);

  reg [3:0]   free [0:11];     // entries announced and not yet promised
  reg [11:0]  promised_tile;   // the promise made at the last edge
  reg         ready;           // an entry is promised to the next packet
  reg [11:0]  choice;          // one-hot tile for the next packet
  reg [11:0]  after_last;      // rotating pointer, tiles after the last one served
  reg         held;
  reg [159:0] held_packet;     // the ray packet without its z reciprocal
  reg [11:0]  held_tile;
  integer     t;
  integer     u;

  // PORT
  assign ray_ready = ready & port_open;

  wire accept = ray_valid & ray_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= accept;
    end
  end

  wire packet_clk;

  hfm_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  // The march never reads the z reciprocal (bits 111:96), so it stops here and the bus carries 160 bits.
  always @(posedge packet_clk) begin
    held_packet <= {ray_data[175:112], ray_data[95:0]};
    held_tile <= choice;
  end

  // DISPATCH
  // A configuration packet goes to every tile, a ray to the tile chosen when it was accepted.
  wire held_config = held_packet[159];
  wire held_ray = held & ~held_config;

  assign dispatch_valid = {12{held}} & ({12{held_config}} | held_tile);
  assign packet = held_packet;

  // FREE ENTRIES
  // An entry is counted off when it is promised to the next packet, and given back a cycle later if that packet turned out
  // not to be a ray, since ray_valid may not reach this logic. Credits and give-backs raise the count one cycle late, so
  // the choice never waits for an adder.
  reg [11:0] refund;
  wire [11:0] promise = {12{ready}} & choice;

  always @* begin
    for (t = 0; t < 12; t = t + 1) begin
      refund[t] = promised_tile[t] & ~held_ray;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      promised_tile <= 12'd0;
      for (t = 0; t < 12; t = t + 1) begin
        free[t] <= 4'd0;
      end
    end else begin
      promised_tile <= promise;
      for (t = 0; t < 12; t = t + 1) begin
        free[t] <= free[t] + {3'd0, credit[t]} + {3'd0, refund[t]} - {3'd0, promise[t]};
      end
    end
  end

  // CHOICE
  reg [3:0]  left [0:11];     // free entries once the pending promise is made
  reg [11:0] wins;
  reg        beats;
  reg        tie_first;

  always @* begin
    for (t = 0; t < 12; t = t + 1) begin
      left[t] = free[t] - {3'd0, promise[t]};
    end
  end

  always @* begin
    for (t = 0; t < 12; t = t + 1) begin
      wins[t] = 1'b1;
      for (u = 0; u < 12; u = u + 1) begin
        if (u != t) begin
          if (t < u) begin
            tie_first = after_last[t] | ~after_last[u];
          end else begin
            tie_first = ~(after_last[u] | ~after_last[t]);
          end
          beats = (left[t] > left[u]) | ((left[t] == left[u]) & tie_first);
          wins[t] = wins[t] & beats;
        end
      end
    end
  end

  reg [11:0] any_left;

  always @* begin
    for (t = 0; t < 12; t = t + 1) begin
      any_left[t] = (left[t] != 4'd0);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      choice <= 12'd0;
      after_last <= 12'd0;
    end else begin
      ready <= |any_left;
      choice <= wins;
      if (held_ray) begin
        for (t = 0; t < 12; t = t + 1) begin
          after_last[t] <= |(held_tile & ((12'd1 << t) - 12'd1));
        end
      end
    end
  end

endmodule
