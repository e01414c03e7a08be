// Asynchronous FIFO from the pixel clock to the output clock.
// Pointers cross as Gray codes through two-flop synchronizers. A reset of either side clears the FIFO
// as a whole: the side in reset raises its clear flag, the other side clears too, and each side zeroes
// its pointer only while the other is known to be clearing and ignores its synchronized pointer. The
// pointers themselves have no asynchronous reset, so the other side never sees them jump.
module imgpipe_fifo #(
  parameter int BITS = 26,
  parameter int DEPTH = 32
) (
  input  logic                       write_clock,
  input  logic                       write_reset_n,
  input  logic                       write_enable,
  input  logic [BITS-1:0]            write_data,
  input  logic                       write_drained,
  output logic                       write_clearing,
  output logic [$clog2(DEPTH):0]     write_level,

  input  logic                       read_clock,
  input  logic                       read_reset_n,
  output logic                       read_valid,
  input  logic                       read_ready,
  output logic [BITS-1:0]            read_data
);
  localparam int ADDRESS_BITS = $clog2(DEPTH);

  function automatic logic [ADDRESS_BITS:0] gray_to_binary(logic [ADDRESS_BITS:0] gray);
    for (int bit_index = ADDRESS_BITS; bit_index >= 0; bit_index--)
      gray_to_binary[bit_index] = ^(gray >> bit_index);
  endfunction

  logic [BITS-1:0] memory [DEPTH];

  // Write side
  logic                    write_clear;
  logic                    read_clear_synced, read_request_synced;
  logic [ADDRESS_BITS:0]   write_pointer, write_gray, read_gray_synced;
  logic                    read_clear, read_request;
  logic [ADDRESS_BITS:0]   read_pointer, read_gray, write_gray_synced;
  logic                    write_clear_synced;
  logic                    write_release;

  imgpipe_sync #(.BITS(2)) u_read_state_sync (
    .clock(write_clock), .reset_n(write_reset_n), .clear(1'b0),
    .source({read_clear, read_request}), .synced({read_clear_synced, read_request_synced})
  );

  imgpipe_sync #(.BITS(ADDRESS_BITS + 1)) u_read_pointer_sync (
    .clock(write_clock), .reset_n(write_reset_n), .clear(write_clear),
    .source(read_gray), .synced(read_gray_synced)
  );

  assign write_release = write_clear && read_clear_synced && !read_request_synced && write_drained;

  always_ff @(posedge write_clock or negedge write_reset_n)
    if (!write_reset_n) write_clear <= 1'b1;
    else if (write_clear) write_clear <= !write_release;
    else write_clear <= read_request_synced;

  always_ff @(posedge write_clock)
    if (write_release) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable && !write_clear) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);
    end

  always_ff @(posedge write_clock)
    if (write_enable && !write_clear) memory[write_pointer[ADDRESS_BITS-1:0]] <= write_data;

  assign write_clearing = write_clear;
  assign write_level = write_pointer - gray_to_binary(read_gray_synced);

  // Read side
  logic read_take;

  imgpipe_sync u_write_state_sync (
    .clock(read_clock), .reset_n(read_reset_n), .clear(1'b0),
    .source(write_clear), .synced(write_clear_synced)
  );

  imgpipe_sync #(.BITS(ADDRESS_BITS + 1)) u_write_pointer_sync (
    .clock(read_clock), .reset_n(read_reset_n), .clear(read_clear),
    .source(write_gray), .synced(write_gray_synced)
  );

  always_ff @(posedge read_clock or negedge read_reset_n)
    if (!read_reset_n) begin
      read_clear <= 1'b1;
      read_request <= 1'b1;
    end else if (write_clear_synced) begin
      read_clear <= 1'b1;
      read_request <= 1'b0;
    end else if (!read_request) begin
      read_clear <= 1'b0;
    end

  assign read_take = !read_clear && !write_clear_synced && (read_gray != write_gray_synced)
                     && (!read_valid || read_ready);

  // The pointer clears on the edge that enters the clear state, before the write side can release.
  always_ff @(posedge read_clock)
    if (write_clear_synced) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_take) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
    end

  always_ff @(posedge read_clock or negedge read_reset_n)
    if (!read_reset_n) read_valid <= 1'b0;
    else if (read_take) read_valid <= 1'b1;
    else if (read_ready) read_valid <= 1'b0;

  always_ff @(posedge read_clock)
    if (read_take) read_data <= memory[read_pointer[ADDRESS_BITS-1:0]];
endmodule
