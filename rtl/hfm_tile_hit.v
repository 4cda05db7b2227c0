// Hit packets of finished rays with their hit points, the tag table, and the credits that free entries return to the intake.
module hfm_tile_hit #(
  parameter ENTRIES = 8
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // tile ports
  output reg         hit_valid,
  output reg  [79:0] hit_data,
  input  wire        hit_credit,
  output reg         disp_credit,

  // tag table, written at dispatch
  input  wire        tag_write,
  input  wire [3:0]  tag_entry,
  input  wire [12:0] tag_value,

  // retirement picked in the cycle before
  input  wire        retire_valid,
  input  wire [3:0]  retire_entry,
  input  wire [1:0]  retire_status,
  input  wire        retire_take,
  output wire        retire_open,       // a hit credit is held and the point unit can take a ray

  // ray state of the retiring entry, z scaled by the slab pass
  input  wire [15:0] read_t,
  input  wire [15:0] read_org_x,
  input  wire [15:0] read_org_y,
  input  wire [15:0] read_org_z,
  input  wire [15:0] read_dir_x,
  input  wire [15:0] read_dir_y,
  input  wire [15:0] read_dir_z
);

  localparam STATUS_HIT = 2'd0;

  // PORT REGISTER
  reg credit_in;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= hit_credit;
    end
  end

  // TAG TABLE
  reg [12:0] tags [0:ENTRIES-1];
  reg [12:0] retire_tag;
  integer    e;

  // One gate serves the whole table. The tags are an array, which must stay on a single clock.
  wire tag_clock;

  hfm_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tag_clock)
  );

  always @(posedge tag_clock) begin
    for (e = 0; e < ENTRIES; e = e + 1) begin
      if (!rst_n) begin
        tags[e] <= 13'd0;
      end else if (tag_entry == e) begin
        tags[e] <= tag_value;
      end
    end
  end

  always @(*) begin
    retire_tag = 13'd0;
    for (e = 0; e < ENTRIES; e = e + 1) begin
      if (retire_entry == e) begin
        retire_tag = tags[e];
      end
    end
  end

  // POINT UNIT
  // One ray at a time is taken, as soon as the packet before it is sent, and its point is computed one axis a cycle
  // while that packet's credit comes back.
  reg  [4:0] hit_credits;
  reg        holding;          // a ray taken and not yet sent
  reg        ready;            // its packet stands in hit_data
  wire       send = ready && hit_credits != 5'd0;

  assign retire_open = !holding || send;

  always @(posedge clk) begin
    if (!rst_n) begin
      hit_credits <= 5'd0;
      holding <= 1'b0;
    end else begin
      hit_credits <= hit_credits + {4'd0, credit_in} - {4'd0, send};
      if (retire_take || send) begin
        holding <= retire_take;
      end
    end
  end

  // OPERAND STAGE
  // The entry is read in the cycle after the pick, so it can be handed out again at once.
  reg        operand_valid;
  reg [12:0] operand_tag;
  reg [1:0]  operand_status;
  reg [15:0] operand_t;
  reg [15:0] operand_origin [0:2];
  reg [15:0] operand_direction [0:2];
  integer    a;

  wire operand_clock;

  hfm_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (retire_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= retire_valid;
    end
  end

  always @(posedge operand_clock) begin
    if (!rst_n) begin
      operand_tag <= 13'd0;
      operand_status <= STATUS_HIT;
      operand_t <= 16'd0;
      for (a = 0; a < 3; a = a + 1) begin
        operand_origin[a] <= 16'd0;
        operand_direction[a] <= 16'd0;
      end
    end else begin
      operand_tag <= retire_tag;
      operand_status <= retire_status;
      operand_t <= read_t;
      operand_origin[0] <= read_org_x;
      operand_origin[1] <= read_org_y;
      operand_origin[2] <= read_org_z;
      operand_direction[0] <= read_dir_x;
      operand_direction[1] <= read_dir_y;
      operand_direction[2] <= read_dir_z;
    end
  end

  // PRODUCT STAGE
  // direction * t in three parts of five bits of t, which is below 2^15
  reg  [2:0]  axis;            // one-hot, x first
  wire [15:0] axis_origin = axis[1] ? operand_origin[1] : axis[2] ? operand_origin[2] : operand_origin[0];
  wire [15:0] axis_direction = axis[1] ? operand_direction[1] : axis[2] ? operand_direction[2] : operand_direction[0];

  reg  [2:0]  product_axis;
  reg  [15:0] product_origin;
  reg  [20:0] product_part [0:2];
  integer     p;

  always @(posedge clk) begin
    if (!rst_n) begin
      axis <= 3'd0;
      product_axis <= 3'd0;
    end else begin
      axis <= {axis[1:0], operand_valid};
      product_axis <= axis;
    end
  end

  // The gate opens only where a load can change the products: the cycle after the operands load, and while the axis
  // select is on y or z or has just left them. A load it skips would write the value already held.
  wire product_clock;

  hfm_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid | axis[1] | axis[2] | product_axis[1] | product_axis[2] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always @(posedge product_clock) begin
    if (!rst_n) begin
      product_origin <= 16'd0;
      for (p = 0; p < 3; p = p + 1) begin
        product_part[p] <= 21'd0;
      end
    end else begin
      product_origin <= axis_origin;
      for (p = 0; p < 3; p = p + 1) begin
        product_part[p] <= $signed(axis_direction) * $signed({1'b0, operand_t[5*p +: 5]});
      end
    end
  end

  // HIT POINT
  // sat16(origin + RHE(direction * t, 10)). Bits 9:0 of the product come from the two low parts alone and decide
  // the rounding, with bit 10 for a tie.
  wire [10:0] low_sum = {1'b0, product_part[0][9:0]} + {1'b0, product_part[1][4:0], 5'd0};
  wire        product_odd = product_part[0][10] ^ product_part[1][5] ^ product_part[2][0] ^ low_sum[10];
  wire        round_up = low_sum[9] && (product_odd || low_sum[8:0] != 9'd0);
  wire [23:0] point_sum = {{8{product_origin[15]}}, product_origin}
                          + {{13{product_part[0][20]}}, product_part[0][20:10]}
                          + {{8{product_part[1][20]}}, product_part[1][20:5]}
                          + {{3{product_part[2][20]}}, product_part[2]}
                          + {23'd0, low_sum[10]} + {23'd0, round_up};
  wire        point_fits = point_sum[23:15] == 9'h000 || point_sum[23:15] == 9'h1ff;
  wire [15:0] point = point_fits ? point_sum[15:0] : point_sum[23] ? 16'h8000 : 16'h7fff;

  reg [15:0] point_x;
  reg [15:0] point_y;

  wire point_x_clock;
  wire point_y_clock;

  hfm_clock_gate u_point_x_gate (
    .clk         (clk),
    .enable      (product_axis[0] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (point_x_clock)
  );

  hfm_clock_gate u_point_y_gate (
    .clk         (clk),
    .enable      (product_axis[1] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (point_y_clock)
  );

  always @(posedge point_x_clock) begin
    if (!rst_n) begin
      point_x <= 16'd0;
    end else begin
      point_x <= point;
    end
  end

  always @(posedge point_y_clock) begin
    if (!rst_n) begin
      point_y <= 16'd0;
    end else begin
      point_y <= point;
    end
  end

  // HIT PACKET
  // Statuses other than hit carry a zero time and point. The packet waits in hit_data for a credit.
  wire [63:0] result = (operand_status == STATUS_HIT) ? {operand_t, point_x, point_y, point} : 64'd0;

  wire packet_clock;

  hfm_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (product_axis[2] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (packet_clock)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      hit_valid <= 1'b0;
    end else begin
      if (product_axis[2] || send) begin
        ready <= product_axis[2];
      end
      hit_valid <= send;
    end
  end

  always @(posedge packet_clock) begin
    if (!rst_n) begin
      hit_data <= 80'd0;
    end else begin
      hit_data <= {operand_tag, 1'b0, operand_status, result};
    end
  end

  // ENTRY CREDITS
  // After reset every entry is announced once, then each entry as it is picked for retirement. The entry is
  // free a cycle later, well before a ray sent on that credit can reach the dispatch register.
  reg  [3:0] entry_credits;    // announcements still owed
  wire       announce = entry_credits != 4'd0 || retire_take;

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_credits <= ENTRIES;
      disp_credit <= 1'b0;
    end else begin
      entry_credits <= entry_credits + {3'd0, retire_take} - {3'd0, announce};
      disp_credit <= announce;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(retire_take && !retire_open))
        else $error("hit: retirement while the point unit holds a ray");
      assert (!(product_axis[2] && ready))
        else $error("hit: packet written over one not yet sent");
    end
  end

endmodule
