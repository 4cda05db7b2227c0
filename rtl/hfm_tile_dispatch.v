// Dispatch register of the tile: rays into free entries, configuration packets into the settings.
module hfm_tile_dispatch (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // tile ports
  input  wire         disp_valid,
  input  wire [159:0] disp_packet,

  // entry chosen a cycle ahead
  input  wire         free_valid,
  input  wire [3:0]   free_entry,

  // new ray
  output wire         ray_valid,
  output wire [3:0]   ray_entry,
  output wire         ray_slot_valid,
  output wire [1:0]   ray_slot,
  output wire [12:0]  ray_tag,
  output wire [15:0]  ray_t_limit,
  output wire [15:0]  ray_rec_x,
  output wire [15:0]  ray_rec_y,
  output wire [15:0]  ray_dir_x,
  output wire [15:0]  ray_dir_y,
  output wire [15:0]  ray_dir_z,
  output wire [15:0]  ray_org_x,
  output wire [15:0]  ray_org_y,
  output wire [15:0]  ray_org_z,
  output wire [19:0]  ray_step_x,
  output wire [19:0]  ray_step_y,
  output wire [15:0]  ray_scale,
  output wire [9:0]   ray_steps,

  // slots whose coarse words must be read again
  output wire [3:0]   load_slots
);

  // PORT REGISTERS
  // The bus leaves out the z reciprocal. Bits 111:96 of the ray packet stay zero here, so every field keeps its place.
  reg         packet_valid;
  reg [63:0]  packet_high;
  reg [95:0]  packet_low;

  always @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= disp_valid;
    end
  end

  // The packet loads only with disp_valid and holds while the bus carries other tiles' packets, so the ray fields
  // are stale while ray_valid is low. Every reader qualifies them with ray_valid.
  wire packet_clock;

  hfm_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (disp_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (packet_clock)
  );

  always @(posedge packet_clock) begin
    if (!rst_n) begin
      packet_high <= 64'd0;
      packet_low <= 96'd0;
    end else begin
      packet_high <= disp_packet[159:96];
      packet_low <= disp_packet[95:0];
    end
  end

  wire [175:0] packet = {packet_high, 16'd0, packet_low};

  // SETTINGS
  reg [15:0] scale;
  reg [3:0]  slot_valid;
  reg [9:0]  step_limit;

  wire configure = packet_valid && packet[175];
  wire settings_clock;

  hfm_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (configure | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clock)
  );

  always @(posedge settings_clock) begin
    if (!rst_n) begin
      scale <= 16'h1000;
      slot_valid <= 4'd0;
      step_limit <= 10'd1023;
    end else begin
      scale <= packet[174:159];
      slot_valid <= packet[158:155];
      step_limit <= packet[154:145];
    end
  end

  assign load_slots = configure ? packet[158:155] : 4'd0;

  // RAY FIELDS
  assign ray_valid = packet_valid && !packet[175];
  assign ray_entry = free_entry;
  assign ray_slot = packet[174:173];
  assign ray_slot_valid = slot_valid[packet[174:173]];
  assign ray_tag = packet[172:160];
  assign ray_t_limit = packet[159:144];
  assign ray_rec_x = packet[143:128];
  assign ray_rec_y = packet[127:112];
  assign ray_dir_x = packet[95:80];
  assign ray_dir_y = packet[79:64];
  assign ray_dir_z = packet[63:48];
  assign ray_org_x = packet[47:32];
  assign ray_org_y = packet[31:16];
  assign ray_org_z = packet[15:0];
  assign ray_scale = scale;
  assign ray_steps = step_limit;

  // CELL STEPS
  // step0 = RHE(1024 m, 25 - min(e, 24)), zero for the code of a zero component.
  wire [4:0]  exponent_x = (ray_rec_x[14:10] > 5'd24) ? 5'd24 : ray_rec_x[14:10];
  wire [4:0]  exponent_y = (ray_rec_y[14:10] > 5'd24) ? 5'd24 : ray_rec_y[14:10];
  wire [45:0] scaled_x = {1'b1, ray_rec_x[9:0], 35'd0} >> (5'd25 - exponent_x);
  wire [45:0] scaled_y = {1'b1, ray_rec_y[9:0], 35'd0} >> (5'd25 - exponent_y);
  wire        round_x = scaled_x[24] && ((|scaled_x[23:0]) || scaled_x[25]);
  wire        round_y = scaled_y[24] && ((|scaled_y[23:0]) || scaled_y[25]);
  wire        zero_x = &ray_rec_x[14:10];
  wire        zero_y = &ray_rec_y[14:10];

  assign ray_step_x = zero_x ? 20'd0 : scaled_x[44:25] + {19'd0, round_x};
  assign ray_step_y = zero_y ? 20'd0 : scaled_y[44:25] + {19'd0, round_y};

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(ray_valid && !free_valid))
        else $error("dispatch: ray with tag %0d arrived with no free entry", ray_tag);
    end
  end

endmodule
