// Hit FIFO with a clock gate per entry.
module hfm_hit_buffer #(
  parameter DEPTH = 2,
  parameter POINTER_BITS = 1
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        push,
  input  wire [79:0] push_data,
  input  wire        pop,
  output wire        valid,
  output wire        has_space,
  output wire [79:0] head_data
);

  localparam integer LAST_INDEX = DEPTH - 1;
  localparam [POINTER_BITS-1:0] LAST = LAST_INDEX[POINTER_BITS-1:0];
  localparam [POINTER_BITS-1:0] ONE = 1;
  localparam [POINTER_BITS:0]   FULL = DEPTH;

  reg  [POINTER_BITS-1:0] write_pointer;
  reg  [POINTER_BITS-1:0] read_pointer;
  reg  [POINTER_BITS:0]   count;
  reg  [79:0]             head;
  wire [79:0]             entry [0:DEPTH-1];
  integer                 i;

  wire [POINTER_BITS:0] count_up = count + {{POINTER_BITS{1'b0}}, 1'b1};
  wire [POINTER_BITS:0] count_down = count - {{POINTER_BITS{1'b0}}, 1'b1};

  assign valid = (count != {(POINTER_BITS+1){1'b0}});
  assign has_space = (count != FULL);
  assign head_data = head;

  always @* begin
    head = 80'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (read_pointer == i[POINTER_BITS-1:0]) begin
        head = entry[i];
      end
    end
  end

  // POINTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= {POINTER_BITS{1'b0}};
      read_pointer <= {POINTER_BITS{1'b0}};
      count <= {(POINTER_BITS+1){1'b0}};
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? {POINTER_BITS{1'b0}} : write_pointer + ONE;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? {POINTER_BITS{1'b0}} : read_pointer + ONE;
      end
      if (push != pop) begin
        count <= push ? count_up : count_down;
      end
    end
  end

  // ENTRIES
  genvar e;

  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : gen_entry
      wire       entry_clk;
      reg [79:0] data;

      hfm_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      ((push & (write_pointer == e)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= push_data;
      end

      assign entry[e] = data;
    end
  endgenerate

  // Credits and the merge keep pushes within the free slots.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !has_space));
      assert (!(pop && !valid));
    end
  end

endmodule
