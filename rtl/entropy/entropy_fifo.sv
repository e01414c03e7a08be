// Asynchronous byte FIFO from the core clock to the output clock.
// Both sides are cleared together, and each leaves the clear through its own synchronizer. A side
// moves no data until it has seen, through a synchronizer, that the other side is out of the clear
// too. Pointers cross as Gray codes. The write side's clear can start a few clocks after the read
// side's, so its alive flag has a reset of its own that drops at once.
module entropy_fifo #(
  parameter int BITS = 8,
  parameter int DEPTH = 16
) (
  input  logic            write_clock,
  input  logic            write_reset_n,
  input  logic            write_alive_reset_n,
  input  logic            write_enable,
  input  logic [BITS-1:0] write_data,
  output logic            write_full,
  output logic            write_open,

  input  logic            read_clock,
  input  logic            read_reset_n,
  output logic            read_valid,
  input  logic            read_ready,
  output logic [BITS-1:0] read_data
);
  localparam int ADDRESS_BITS = $clog2(DEPTH);

  function automatic logic [ADDRESS_BITS:0] gray_to_binary(logic [ADDRESS_BITS:0] gray);
    for (int bit_index = ADDRESS_BITS; bit_index >= 0; bit_index--)
      gray_to_binary[bit_index] = ^(gray >> bit_index);
  endfunction

  logic [BITS-1:0] memory [DEPTH];

  logic                  write_alive, read_alive;
  logic [ADDRESS_BITS:0] write_pointer, write_gray, read_gray_synced;
  logic [ADDRESS_BITS:0] read_pointer, read_gray, write_gray_synced;
  logic [ADDRESS_BITS:0] write_next, read_next;

  // Write side
  entropy_sync u_read_alive_sync (
    .clock(write_clock), .reset_n(write_reset_n), .clear(1'b0), .source(read_alive), .synced(write_open)
  );

  entropy_sync #(.BITS(ADDRESS_BITS + 1)) u_read_pointer_sync (
    .clock(write_clock), .reset_n(write_reset_n), .clear(1'b0), .source(read_gray), .synced(read_gray_synced)
  );

  assign write_next = write_pointer + 1'b1;
  assign write_full = write_pointer - gray_to_binary(read_gray_synced) == (ADDRESS_BITS + 1)'(DEPTH);

  always_ff @(posedge write_clock or negedge write_alive_reset_n)
    if (!write_alive_reset_n) write_alive <= 1'b0;
    else write_alive <= 1'b1;

  always_ff @(posedge write_clock or negedge write_reset_n)
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_next;
        write_gray <= write_next ^ (write_next >> 1);
      end
    end

  always_ff @(posedge write_clock)
    if (write_enable) memory[write_pointer[ADDRESS_BITS-1:0]] <= write_data;

  // Read side
  logic read_open, read_take;

  entropy_sync u_write_alive_sync (
    .clock(read_clock), .reset_n(read_reset_n), .clear(1'b0), .source(write_alive), .synced(read_open)
  );

  entropy_sync #(.BITS(ADDRESS_BITS + 1)) u_write_pointer_sync (
    .clock(read_clock), .reset_n(read_reset_n), .clear(1'b0), .source(write_gray), .synced(write_gray_synced)
  );

  assign read_next = read_pointer + 1'b1;
  assign read_take = read_open && read_gray != write_gray_synced && (!read_valid || read_ready);

  always_ff @(posedge read_clock or negedge read_reset_n)
    if (!read_reset_n) begin
      read_alive <= 1'b0;
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      read_alive <= 1'b1;
      if (read_take) begin
        read_pointer <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
      if (read_take) read_valid <= 1'b1;
      else if (read_ready) read_valid <= 1'b0;
    end

  always_ff @(posedge read_clock or negedge read_reset_n)
    if (!read_reset_n) read_data <= '0;
    else if (read_take) read_data <= memory[read_pointer[ADDRESS_BITS-1:0]];
endmodule
