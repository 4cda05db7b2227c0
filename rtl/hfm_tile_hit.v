// Hit packets of finished rays, the tag table, and the credits that free entries return to the intake.
module hfm_tile_hit #(
  parameter ENTRIES = 8
) (
  input  wire        clk,
  input  wire        rst_n,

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
  output wire        credit_available,

  // ray state of the retiring entry
  input  wire [15:0] read_t,
  input  wire [15:0] read_x,
  input  wire [15:0] read_y,
  input  wire [15:0] read_z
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

  always @(posedge clk) begin
    for (e = 0; e < ENTRIES; e = e + 1) begin
      if (!rst_n) begin
        tags[e] <= 13'd0;
      end else if (tag_write && tag_entry == e) begin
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

  // HIT CREDITS
  reg [4:0] hit_credits;

  assign credit_available = hit_credits != 5'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      hit_credits <= 5'd0;
    end else begin
      hit_credits <= hit_credits + {4'd0, credit_in} - {4'd0, retire_take};
    end
  end

  // HIT PACKET
  // Statuses other than hit carry a zero time and point.
  wire [63:0] result = (retire_status == STATUS_HIT) ? {read_t, read_x, read_y, read_z} : 64'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_data <= 80'd0;
    end else begin
      hit_valid <= retire_valid;
      hit_data <= {retire_tag, 1'b0, retire_status, result};
    end
  end

  // ENTRY CREDITS
  // After reset every entry is announced once, then each entry as it is picked for retirement. The entry is
  // free a cycle later, well before a ray sent on that credit can reach the dispatch register.
  reg [3:0] entry_credits;

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_credits <= ENTRIES;
      disp_credit <= 1'b0;
    end else begin
      entry_credits <= entry_credits + {3'd0, retire_take} - {3'd0, entry_credits != 4'd0};
      disp_credit <= entry_credits != 4'd0;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(retire_take && !credit_available))
        else $error("hit: retirement without a hit credit");
    end
  end

endmodule
