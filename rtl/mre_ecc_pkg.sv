// Cell store SEC-DED codes

package mre_ecc_pkg;

  import mre_pkg::BEAT_BITS;

  localparam int PAYLOAD_BITS = 512;
  localparam int PAYLOAD_CHECKS = 11;
  localparam int BITMAP_BITS = 8;
  localparam int BITMAP_CHECKS = 5;

  typedef logic [PAYLOAD_BITS-1:0][PAYLOAD_CHECKS-1:0] column_table_t;
  typedef logic [PAYLOAD_CHECKS-1:0][PAYLOAD_BITS-1:0] mask_table_t;

  // List the Hsiao columns: three ones, then five, each in increasing order
  function automatic column_table_t hsiao_columns(input int checks, input int data_bits);
    column_table_t columns;
    int found;
    columns = '0;
    found = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < (1 << checks); value++) begin
        if ($countones(value) == weight && found < data_bits) begin
          columns[found] = PAYLOAD_CHECKS'(value);
          found++;
        end
      end
    end
    return columns;
  endfunction

  // Turn the columns into one mask of data bits per check bit
  function automatic mask_table_t hsiao_masks(input column_table_t columns);
    mask_table_t masks;
    for (int check = 0; check < PAYLOAD_CHECKS; check++) begin
      for (int index = 0; index < PAYLOAD_BITS; index++)
        masks[check][index] = columns[index][check];
    end
    return masks;
  endfunction

  localparam column_table_t PAYLOAD_COLUMN = hsiao_columns(PAYLOAD_CHECKS, PAYLOAD_BITS);
  localparam mask_table_t PAYLOAD_MASK = hsiao_masks(PAYLOAD_COLUMN);
  localparam column_table_t BITMAP_COLUMN = hsiao_columns(BITMAP_CHECKS, BITMAP_BITS);
  localparam mask_table_t BITMAP_MASK = hsiao_masks(BITMAP_COLUMN);

  localparam logic [PAYLOAD_CHECKS-1:0] PAYLOAD_LAST_COLUMN = PAYLOAD_COLUMN[PAYLOAD_BITS-1];
  localparam logic [BITMAP_CHECKS-1:0] BITMAP_LAST_COLUMN = BITMAP_COLUMN[BITMAP_BITS-1][BITMAP_CHECKS-1:0];

  // Encode one beat of the payload at its place in the cell
  function automatic logic [PAYLOAD_CHECKS-1:0] payload_beat_checks(
    input logic [BEAT_BITS-1:0] beat,
    input logic [1:0]           index
  );
    logic [PAYLOAD_CHECKS-1:0] checks;
    for (int check = 0; check < PAYLOAD_CHECKS; check++)
      checks[check] = ^(beat & PAYLOAD_MASK[check][BEAT_BITS * index +: BEAT_BITS]);
    return checks;
  endfunction

  // Encode the whole payload
  function automatic logic [PAYLOAD_CHECKS-1:0] payload_checks(input logic [PAYLOAD_BITS-1:0] data);
    logic [PAYLOAD_CHECKS-1:0] checks;
    for (int check = 0; check < PAYLOAD_CHECKS; check++)
      checks[check] = ^(data & PAYLOAD_MASK[check]);
    return checks;
  endfunction

  // Encode the bitmap
  function automatic logic [BITMAP_CHECKS-1:0] bitmap_checks(input logic [BITMAP_BITS-1:0] bitmap);
    logic [BITMAP_CHECKS-1:0] checks;
    for (int check = 0; check < BITMAP_CHECKS; check++)
      checks[check] = ^(bitmap & BITMAP_MASK[check][BITMAP_BITS-1:0]);
    return checks;
  endfunction

  // Form the syndromes
  function automatic logic [PAYLOAD_CHECKS-1:0] payload_syndrome(
    input logic [PAYLOAD_BITS-1:0]   data,
    input logic [PAYLOAD_CHECKS-1:0] stored
  );
    return stored ^ payload_checks(data);
  endfunction

  function automatic logic [BITMAP_CHECKS-1:0] bitmap_syndrome(
    input logic [BITMAP_BITS-1:0]   bitmap,
    input logic [BITMAP_CHECKS-1:0] stored
  );
    return stored ^ bitmap_checks(bitmap);
  endfunction

  // Decode the data bit to flip
  function automatic logic [PAYLOAD_BITS-1:0] payload_flips(input logic [PAYLOAD_CHECKS-1:0] syndrome);
    logic [PAYLOAD_BITS-1:0] flips;
    for (int index = 0; index < PAYLOAD_BITS; index++)
      flips[index] = syndrome == PAYLOAD_COLUMN[index];
    return flips;
  endfunction

  function automatic logic [BITMAP_BITS-1:0] bitmap_flips(input logic [BITMAP_CHECKS-1:0] syndrome);
    logic [BITMAP_BITS-1:0] flips;
    for (int index = 0; index < BITMAP_BITS; index++)
      flips[index] = syndrome == BITMAP_COLUMN[index][BITMAP_CHECKS-1:0];
    return flips;
  endfunction

  // Classify a non-zero syndrome as correctable
  // The columns of each weight are taken in increasing order, so a syndrome
  // of the last column's weight is a column exactly when it is not above it.
  function automatic logic payload_correctable(input logic [PAYLOAD_CHECKS-1:0] syndrome);
    int weight;
    weight = $countones(syndrome);
    return weight == 1 || weight == 3 || (weight == 5 && syndrome <= PAYLOAD_LAST_COLUMN);
  endfunction

  function automatic logic bitmap_correctable(input logic [BITMAP_CHECKS-1:0] syndrome);
    int weight;
    weight = $countones(syndrome);
    return weight == 1 || (weight == 3 && syndrome <= BITMAP_LAST_COLUMN);
  endfunction

endpackage
