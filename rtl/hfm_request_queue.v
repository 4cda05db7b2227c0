// Request queue of one tile at the centre edge, with the head register in front of the body.
module hfm_request_queue #(
  parameter DEPTH = 4,
  parameter POINTER_BITS = 2,
  parameter BANK_BITS = 4,
  parameter ROW_BITS = 8
) (
  input  wire                        clk,
  input  wire                        rst_n,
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

  reg [ENTRY_BITS-1:0]   body [0:BODY-1];
  reg [POINTER_BITS-1:0] write_pointer;
  reg [POINTER_BITS-1:0] read_pointer;
  reg [POINTER_BITS:0]   body_count;
  integer                i;

  wire head_free = ~head_valid | pop;
  wire from_body = head_free & ~body_empty;
  wire to_body = push & ~(head_free & body_empty);
  wire head_load = from_body | (head_free & push);

  reg  [ENTRY_BITS-1:0] body_head;

  always @* begin
    body_head = {ENTRY_BITS{1'b0}};
    for (i = 0; i < BODY; i = i + 1) begin
      if (read_pointer == i[POINTER_BITS-1:0]) begin
        body_head = body[i];
      end
    end
  end

  wire [ENTRY_BITS-1:0] incoming = {push_bank, push_row, push_ray};
  wire [ENTRY_BITS-1:0] next_entry = from_body ? body_head : incoming;
  wire [BANK_BITS-1:0]  next_bank = next_entry[ENTRY_BITS-1 -: BANK_BITS];

  assign body_empty = (body_count == {(POINTER_BITS+1){1'b0}});

  // HEAD
  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= head_load;
    end
  end

  always @(posedge clk) begin
    if (head_load) begin
      head_bank <= next_bank;
      head_row <= next_entry[4 +: ROW_BITS];
      head_ray <= next_entry[3:0];
      for (i = 0; i < (1 << BANK_BITS); i = i + 1) begin
        head_select[i] <= (next_bank == i[BANK_BITS-1:0]);
      end
    end
  end

  // BODY
  always @(posedge clk) begin
    if (to_body) begin
      body[write_pointer] <= incoming;
    end
  end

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
      body_count <= body_count + {{POINTER_BITS{1'b0}}, to_body} - {{POINTER_BITS{1'b0}}, from_body};
    end
  end

  // The sender holds a credit for every slot, so the body never overflows.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(to_body && body_count == BODY));
    end
  end

endmodule
