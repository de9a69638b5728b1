// Multiply-shift hash lane
module hje_hash_lane (
  input  logic        clk,
  input  logic [31:1] salt,
  input  logic        in_tuple,
  input  logic [31:0] in_key,
  input  logic [31:0] in_row,

  output logic        hash_tuple,
  output logic [31:0] hash_key,
  output logic [31:0] hash_row,
  output logic [15:0] hash_top
);

  localparam int DIGITS = 16;
  localparam int ROWS = DIGITS + 1;
  localparam int LEVELS = 4;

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
  logic        product_tuple;
  logic [31:0] product_key;
  logic [31:0] product_row;
  logic [3:0][31:0] product_rows;
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;
  logic [31:0] product_sum;
  logic [31:0] product_carry;

  // Only the carries out of the two low bytes are kept
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0] byte_0;
  logic [1:0][8:0] byte_1;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0][8:0] byte_2;
  logic [1:0][7:0] byte_3;
  logic       carry_8;
  logic [1:0] carry_16_by_8;
  logic [1:0][8:0] byte_2_by_16;
  logic [1:0][7:0] byte_3_by_24;
  logic       carry_16;
  logic [8:0] top_byte_2;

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

  // Register the last four rows
  always_ff @(posedge clk) begin
    product_tuple <= in_tuple;
    product_key <= in_key;
    product_row <= in_row;
    product_rows <= tree[LEVELS][3:0];
  end

  // Compress the rows and add them byte by byte
  // Only the top 16 bits of the hash are used. Each byte is added for either carry in, and the
  // next stage picks the sums by the carries, so no carry ripples through more than a byte.
  assign partial_sum = product_rows[0] ^ product_rows[1] ^ product_rows[2];
  assign partial_carry = ((product_rows[0] & product_rows[1]) | (product_rows[0] & product_rows[2])
                          | (product_rows[1] & product_rows[2])) << 1;
  assign product_sum = partial_sum ^ partial_carry ^ product_rows[3];
  assign product_carry = ((partial_sum & partial_carry) | (partial_sum & product_rows[3])
                          | (partial_carry & product_rows[3])) << 1;

  assign byte_0 = {1'b0, product_sum[7:0]} + {1'b0, product_carry[7:0]};
  for (genvar carry_in = 0; carry_in < 2; carry_in++) begin : g_carry_in
    assign byte_1[carry_in] = {1'b0, product_sum[15:8]} + {1'b0, product_carry[15:8]} + 9'(carry_in);
    assign byte_2[carry_in] = {1'b0, product_sum[23:16]} + {1'b0, product_carry[23:16]} + 9'(carry_in);
    assign byte_3[carry_in] = product_sum[31:24] + product_carry[31:24] + 8'(carry_in);
  end

  always_ff @(posedge clk) begin
    hash_tuple <= product_tuple;
    hash_key <= product_key;
    hash_row <= product_row;
    carry_8 <= byte_0[8];
    carry_16_by_8 <= {byte_1[1][8], byte_1[0][8]};
    byte_2_by_16 <= byte_2;
    byte_3_by_24 <= byte_3;
  end

  // Select the top bytes by their carries
  assign carry_16 = carry_16_by_8[carry_8];
  assign top_byte_2 = byte_2_by_16[carry_16];
  assign hash_top = {byte_3_by_24[top_byte_2[8]], top_byte_2[7:0]};

endmodule
