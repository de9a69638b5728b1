// Multiply-shift hash lane
module hje_hash_lane (
  input  logic        clk,
  input  logic [31:1] salt,
  input  logic        in_tuple,
  input  logic [31:0] in_key,
  input  logic [31:0] in_row,

  output logic        product_tuple,
  output logic [31:0] product_key,
  output logic [31:0] product_row,
  output logic [31:0] hash
);

  localparam int DIGITS = 16;
  localparam int ROWS = DIGITS + 1;
  localparam int LEVELS = 5;

  // Salt bit, with bit 0 forced to 1 and zeros beyond both ends
  function automatic logic salt_bit(int index);
    if (index == 0) begin
      return 1'b1;
    end
    if (index < 0 || index > 31) begin
      return 1'b0;
    end
    return salt[index];
  endfunction

  // Rows left after each level of 3:2 compressors
  function automatic int rows_at(int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  logic [DIGITS-1:0] salt_one;
  logic [DIGITS-1:0] salt_two;
  logic [DIGITS-1:0] salt_negative;
  logic [LEVELS:0][ROWS-1:0][31:0] tree;
  logic [31:0] multiple;
  logic [2:0][31:0] product_rows;
  logic [31:0] product_sum;
  logic [31:0] product_carry;

  // Recode the salt into radix-4 digits
  // Each lane keeps its own copy of the digits to limit their fan-out. The salt is static
  // during a job, so the copies are loaded on every edge of the gated clock. Only the low 32
  // bits of the product are kept, so the salt's top digit needs no sign extension.
  always_ff @(posedge clk) begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [2:0] bits;
      bits = {salt_bit(2*digit + 1), salt_bit(2*digit), salt_bit(2*digit - 1)};
      salt_one[digit] <= bits[1] ^ bits[0];
      salt_two[digit] <= (bits == 3'b100) || (bits == 3'b011);
      salt_negative[digit] <= bits[2] && !(bits[1] && bits[0]);
    end
  end

  // Form one row for each digit of the salt
  // The salt is the recoded operand because it is static, so the digit selects come from
  // registers. Radix 4 needs no multiple that takes an adder. The last row carries the +1 of
  // every negated digit.
  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        tree[level][row] = '0;
      end
    end
    for (int digit = 0; digit < DIGITS; digit++) begin
      multiple = ({32{salt_one[digit]}} & in_key)
                 | ({32{salt_two[digit]}} & {in_key[30:0], 1'b0});
      multiple = multiple ^ {32{salt_negative[digit]}};
      tree[0][digit] = multiple << (2 * digit);
      tree[0][DIGITS][2 * digit] = salt_negative[digit];
    end

  // Reduce to carry-save form
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < rows_at(level) / 3; group++) begin
        tree[level+1][2*group] = tree[level][3*group] ^ tree[level][3*group+1] ^ tree[level][3*group+2];
        tree[level+1][2*group+1] = ((tree[level][3*group] & tree[level][3*group+1])
                                    | (tree[level][3*group] & tree[level][3*group+2])
                                    | (tree[level][3*group+1] & tree[level][3*group+2])) << 1;
      end
      for (int row = 3 * (rows_at(level) / 3); row < rows_at(level); row++) begin
        tree[level+1][row - rows_at(level) / 3] = tree[level][row];
      end
    end
  end

  // Register the last three rows
  // The last compressor and the carry-propagate add move to the routing stage.
  always_ff @(posedge clk) begin
    product_tuple <= in_tuple;
    product_key <= in_key;
    product_row <= in_row;
    product_rows <= tree[LEVELS][2:0];
  end

  // Add the rows into the hash
  assign product_sum = product_rows[0] ^ product_rows[1] ^ product_rows[2];
  assign product_carry = ((product_rows[0] & product_rows[1]) | (product_rows[0] & product_rows[2])
                          | (product_rows[1] & product_rows[2])) << 1;
  assign hash = product_sum + product_carry;

endmodule
