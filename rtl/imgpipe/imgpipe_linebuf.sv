// Line buffers and window column assembly.
// Each SRAM word holds one pixel column of TAPS rows for every channel, one slot per row, and the
// rows rotate through the slots line by line. A pixel costs exactly one access: a write-through with
// the bit mask on the slot of the current row, which returns the older rows' pixels on the other bits.
// The column comes out two clocks later, sorted from the oldest row to the current one, with masks
// that mark the rows and columns lying inside the frame.
module imgpipe_linebuf #(
  parameter int WIDTH = 256,
  parameter int CHANNELS = 3,
  parameter int TAPS = 5,
  parameter int RAM_BITS = 8
) (
  input  logic                         clock,
  input  logic                         reset_n,

  input  logic                         in_valid,
  input  logic                         in_sof,
  input  logic                         in_eol,
  input  logic [CHANNELS*8-1:0]        in_data,

  output logic                         column_valid,
  output logic                         column_sof,
  output logic                         column_eol,
  output logic [TAPS*CHANNELS*8-1:0]   column_data,
  output logic [TAPS-1:0]              row_mask,
  output logic [TAPS-1:0]              column_mask
);
  localparam int ADDRESS_BITS = $clog2(WIDTH);
  localparam int SLOT_BITS = $clog2(TAPS);
  localparam int PIXEL_BITS = CHANNELS * 8;
  localparam int WORD_BITS = TAPS * PIXEL_BITS;
  localparam int RAMS = (WORD_BITS + RAM_BITS - 1) / RAM_BITS;
  localparam logic [TAPS-1:0] NEWEST = 1 << (TAPS - 1);

  // Input register
  logic                  p0_valid, p0_sof, p0_eol;
  logic [PIXEL_BITS-1:0] p0_data;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) p0_valid <= 1'b0;
    else p0_valid <= in_valid;

  always_ff @(posedge clock) begin
    p0_sof  <= in_sof;
    p0_eol  <= in_eol;
    p0_data <= in_data;
  end

  // Position in the frame
  logic                    line_start;
  logic [ADDRESS_BITS-1:0] column_next;
  logic [SLOT_BITS-1:0]    slot_line;
  logic [TAPS-1:0]         row_mask_line, column_mask_last;

  logic                    first;
  logic [ADDRESS_BITS-1:0] column;
  logic [TAPS-1:0]         row_mask_now, column_mask_now;

  assign first = p0_sof | line_start;
  assign column = first ? '0 : column_next;
  assign row_mask_now = p0_sof ? NEWEST : row_mask_line;
  assign column_mask_now = first ? NEWEST : (column_mask_last >> 1) | NEWEST;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      line_start <= 1'b1;
      column_next <= '0;
      slot_line <= '0;
      row_mask_line <= NEWEST;
      column_mask_last <= NEWEST;
    end else if (p0_valid) begin
      line_start <= p0_eol;
      column_next <= column + 1'b1;
      column_mask_last <= column_mask_now;
      row_mask_line <= p0_eol ? (row_mask_now >> 1) | NEWEST : row_mask_now;
      if (p0_eol) slot_line <= (slot_line == SLOT_BITS'(TAPS - 1)) ? '0 : slot_line + 1'b1;
    end

  // SRAM access
  logic [RAMS*RAM_BITS-1:0] write_word, write_mask, read_word;

  always_comb begin
    write_word = '0;
    write_mask = '0;
    for (int slot = 0; slot < TAPS; slot++) begin
      write_word[slot*PIXEL_BITS +: PIXEL_BITS] = p0_data;
      if (slot_line == SLOT_BITS'(slot)) write_mask[slot*PIXEL_BITS +: PIXEL_BITS] = '1;
    end
  end

  for (genvar index = 0; index < RAMS; index++) begin : g_ram
    imgpipe_ram #(.DEPTH(WIDTH), .BITS(RAM_BITS)) u_ram (
      .clock(clock),
      .access(p0_valid),
      .write(p0_valid && |write_mask[index*RAM_BITS +: RAM_BITS]),
      .address(column),
      .write_data(write_word[index*RAM_BITS +: RAM_BITS]),
      .write_mask(write_mask[index*RAM_BITS +: RAM_BITS]),
      .read_data(read_word[index*RAM_BITS +: RAM_BITS])
    );
  end

  // Access stage and read stage
  logic                  p1_valid, p1_sof, p1_eol;
  logic [SLOT_BITS-1:0]  p1_slot;
  logic [TAPS-1:0]       p1_row_mask, p1_column_mask;
  logic [PIXEL_BITS-1:0] p1_data;

  logic                  p2_valid, p2_sof, p2_eol;
  logic [SLOT_BITS-1:0]  p2_slot;
  logic [TAPS-1:0]       p2_row_mask, p2_column_mask;
  logic [PIXEL_BITS-1:0] p2_data;
  logic [WORD_BITS-1:0]  p2_word;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
      p2_valid <= p1_valid;
    end

  // Data registers run free; the valid bits say which cycles count
  always_ff @(posedge clock) begin
    p1_sof <= p0_sof;
    p1_eol <= p0_eol;
    p1_slot <= slot_line;
    p1_row_mask <= row_mask_now;
    p1_column_mask <= column_mask_now;
    p1_data <= p0_data;

    p2_sof <= p1_sof;
    p2_eol <= p1_eol;
    p2_slot <= p1_slot;
    p2_row_mask <= p1_row_mask;
    p2_column_mask <= p1_column_mask;
    p2_data <= p1_data;
    p2_word <= read_word[WORD_BITS-1:0];
  end

  // Rows from oldest to current
  function automatic logic [SLOT_BITS:0] slot_of_row(logic [SLOT_BITS-1:0] current, int row);
    logic [SLOT_BITS:0] slot;
    slot = (SLOT_BITS + 1)'(current) + (SLOT_BITS + 1)'(row + 1);
    return (slot >= (SLOT_BITS + 1)'(TAPS)) ? slot - (SLOT_BITS + 1)'(TAPS) : slot;
  endfunction

  always_comb begin
    for (int row = 0; row < TAPS - 1; row++)
      column_data[row*PIXEL_BITS +: PIXEL_BITS] = p2_word[slot_of_row(p2_slot, row)*PIXEL_BITS +: PIXEL_BITS];
    column_data[(TAPS-1)*PIXEL_BITS +: PIXEL_BITS] = p2_data;
  end

  assign column_valid = p2_valid;
  assign column_sof = p2_sof;
  assign column_eol = p2_eol;
  assign row_mask = p2_row_mask;
  assign column_mask = p2_column_mask;
endmodule
