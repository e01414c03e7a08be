// Byte queue of one lane, with the last-byte marks of the first WINDOW entries for the packer
module entropy_queue #(
  parameter int DEPTH = 16,
  parameter int WINDOW = 8
) (
  input  logic                       clock,
  input  logic                       reset_n,

  input  logic                       push,
  input  logic [7:0]                 push_data,
  input  logic                       push_last,
  output logic                       room,

  input  logic                       pop,
  output logic [7:0]                 head,
  output logic [$clog2(DEPTH):0]     count,
  output logic                       holds_last,
  output logic [WINDOW-1:0]          window_last
);
  localparam int ADDRESS_BITS = $clog2(DEPTH);

  logic [8:0]              entries [DEPTH];
  logic [ADDRESS_BITS-1:0] write_address, read_address;
  logic [ADDRESS_BITS:0]   last_count;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      write_address <= '0;
      read_address <= '0;
      count <= '0;
      last_count <= '0;
    end else begin
      if (push) write_address <= write_address + 1'b1;
      if (pop) read_address <= read_address + 1'b1;
      count <= count + (ADDRESS_BITS + 1)'(push) - (ADDRESS_BITS + 1)'(pop);
      last_count <= last_count + (ADDRESS_BITS + 1)'(push && push_last) - (ADDRESS_BITS + 1)'(pop && entries[read_address][8]);
    end

  always_ff @(posedge clock)
    if (push) entries[write_address] <= {push_last, push_data};

  assign room = count != (ADDRESS_BITS + 1)'(DEPTH);
  assign head = entries[read_address][7:0];
  assign holds_last = last_count != '0;

  always_comb
    for (int index = 0; index < WINDOW; index++)
      window_last[index] = entries[read_address + ADDRESS_BITS'(index)][8] && count > (ADDRESS_BITS + 1)'(index);
endmodule
