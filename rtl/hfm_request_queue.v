// Request queue of one tile at the centre edge, with the head register in front of the body.
module hfm_request_queue #(
  parameter DEPTH = 4,
  parameter POINTER_BITS = 2,
  parameter BANK_BITS = 4,
  parameter ROW_BITS = 8
) (
  input  wire                        clk,
  input  wire                        rst_n,
  input  wire                        scan_en,
  input  wire                        push,
  input  wire [BANK_BITS-1:0]        push_bank,
  input  wire [ROW_BITS-1:0]         push_row,
  input  wire [3:0]                  push_ray,
  input  wire                        pop,
  output reg                         head_valid,
  output reg  [BANK_BITS-1:0]        head_bank,
  output reg  [(1<<BANK_BITS)-1:0]   head_select,   // one-hot bank of the head
  output reg  [ROW_BITS-1:0]         head_row,
  output reg  [3:0]                  head_ray,
  output wire                        body_empty
);

  localparam BODY = DEPTH - 1;
  localparam ENTRY_BITS = BANK_BITS + ROW_BITS + 4;
  localparam integer LAST_INDEX = BODY - 1;
  localparam [POINTER_BITS-1:0] LAST = LAST_INDEX[POINTER_BITS-1:0];
  localparam [POINTER_BITS-1:0] ONE = 1;

  reg  [POINTER_BITS-1:0]      write_pointer;
  reg  [POINTER_BITS-1:0]      read_pointer;
  reg  [POINTER_BITS:0]        body_count;
  reg  [ENTRY_BITS-1:0]        body_head;
  reg  [(1<<BANK_BITS)-1:0]    next_select;
  wire [ENTRY_BITS*BODY-1:0]   body;
  integer                      i;

  assign body_empty = (body_count == {(POINTER_BITS+1){1'b0}});

  // NEXT HEAD
  // The next head is chosen and decoded before the grant is known, so that the grant only enables the load.
  always @* begin
    body_head = {ENTRY_BITS{1'b0}};
    for (i = 0; i < BODY; i = i + 1) begin
      if (read_pointer == i[POINTER_BITS-1:0]) begin
        body_head = body[ENTRY_BITS*i +: ENTRY_BITS];
      end
    end
  end

  wire [ENTRY_BITS-1:0] incoming = {push_bank, push_row, push_ray};
  wire [ENTRY_BITS-1:0] next_entry = body_empty ? incoming : body_head;
  wire [BANK_BITS-1:0]  next_bank = next_entry[ENTRY_BITS-1 -: BANK_BITS];

  always @* begin
    for (i = 0; i < (1 << BANK_BITS); i = i + 1) begin
      next_select[i] = (next_bank == i[BANK_BITS-1:0]);
    end
  end

  wire [POINTER_BITS:0] count_up = body_count + {{POINTER_BITS{1'b0}}, 1'b1};
  wire [POINTER_BITS:0] count_down = body_count - {{POINTER_BITS{1'b0}}, 1'b1};

  wire head_free = ~head_valid | pop;
  wire from_body = head_free & ~body_empty;
  wire to_body = push & ~(head_free & body_empty);
  wire head_load = head_free & (push | ~body_empty);

  // HEAD
  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= head_load;
    end
  end

  // The grant reaches the head only through this gate's enable, not through a load mux on every bit.
  wire head_clk;

  hfm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    head_bank <= next_bank;
    head_select <= next_select;
    head_row <= next_entry[4 +: ROW_BITS];
    head_ray <= next_entry[3:0];
  end

  // BODY
  genvar e;

  generate
    for (e = 0; e < BODY; e = e + 1) begin : gen_entry
      wire                  entry_clk;
      reg  [ENTRY_BITS-1:0] entry;

      hfm_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      ((to_body & (write_pointer == e)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= incoming;
      end

      assign body[ENTRY_BITS*e +: ENTRY_BITS] = entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= {POINTER_BITS{1'b0}};
      read_pointer <= {POINTER_BITS{1'b0}};
      body_count <= {(POINTER_BITS+1){1'b0}};
    end else begin
      if (to_body) begin
        write_pointer <= (write_pointer == LAST) ? {POINTER_BITS{1'b0}} : write_pointer + ONE;
      end
      if (from_body) begin
        read_pointer <= (read_pointer == LAST) ? {POINTER_BITS{1'b0}} : read_pointer + ONE;
      end
      if (to_body != from_body) begin
        body_count <= to_body ? count_up : count_down;
      end
    end
  end

  // The sender holds a credit for every slot, so the body never overflows.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(to_body && body_count == BODY));
    end
  end

endmodule
