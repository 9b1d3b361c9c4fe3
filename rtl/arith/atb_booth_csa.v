module atb_booth_csa #(
  parameter A_WIDTH = 8,
  parameter B_WIDTH = 8,
  parameter WIDTH = 16
) (
  input  wire [A_WIDTH-1:0] a,
  input  wire [B_WIDTH-1:0] b,
  output wire [WIDTH-1:0]   sum,
  output wire [WIDTH-1:0]   carry
);

// b is unsigned and of even width, so one group beyond B_WIDTH / 2 covers
// its top bit. That last digit is 0 or +1 and carries no sign. sum + carry
// equals a x b modulo 2^WIDTH.
localparam GROUPS = B_WIDTH / 2 + 1;
localparam ROWS = GROUPS + 1;

// every signed row carries an inverted sign bit, and one constant stands
// for the sign extension of all of them. It shares a row with the +1 of the
// negated rows, so A_WIDTH must be at least B_WIDTH - 2 to keep them apart.
function [WIDTH-1:0] sign_fix;
  input dummy;
  integer g;
  begin
    sign_fix = {WIDTH{1'b0}};
    for (g = 0; g < GROUPS - 1; g = g + 1) begin
      sign_fix = sign_fix - ({{(WIDTH-1){1'b0}}, 1'b1} << (A_WIDTH + 1 + 2 * g));
    end
  end
endfunction

localparam [WIDTH-1:0] SIGN_FIX = sign_fix(1'b0);

wire [B_WIDTH+2:0] window = {2'b00, b, 1'b0};
wire [GROUPS-1:0] neg;
wire [WIDTH*ROWS-1:0] rows;

// partial products
genvar g;
genvar i;
generate
  for (g = 0; g < GROUPS; g = g + 1) begin : recode
    wire [2:0] bits = window[2*g+2:2*g];
    wire one = bits[1] ^ bits[0];
    wire two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    wire [A_WIDTH:0] magnitude = ({(A_WIDTH+1){one}} & {1'b0, a}) | ({(A_WIDTH+1){two}} & {a, 1'b0});
    wire [A_WIDTH+1:0] pattern = {(g < GROUPS - 1) & ~bits[2], magnitude ^ {(A_WIDTH+1){bits[2]}}};
    wire [WIDTH+A_WIDTH+1:0] placed = {{WIDTH{1'b0}}, pattern} << (2 * g);

    assign neg[g] = bits[2];
    assign rows[WIDTH*g+WIDTH-1:WIDTH*g] = placed[WIDTH-1:0];
  end

  for (i = 0; i < WIDTH; i = i + 1) begin : increments
    if ((i % 2 == 0) && (i / 2 < GROUPS - 1)) begin : used
      assign rows[WIDTH*GROUPS+i] = neg[i/2] | SIGN_FIX[i];
    end else begin : unused
      assign rows[WIDTH*GROUPS+i] = SIGN_FIX[i];
    end
  end
endgenerate

// carry-save tree
// each level turns every three rows into two and passes the rest on, until
// two rows are left. Level k starts at row first_row(k) of the tree.
function integer rows_at;
  input integer level;
  integer k;
  begin
    rows_at = ROWS;
    for (k = 0; k < level; k = k + 1) begin
      rows_at = 2 * (rows_at / 3) + rows_at % 3;
    end
  end
endfunction

function integer first_row;
  input integer level;
  integer k;
  begin
    first_row = 0;
    for (k = 0; k < level; k = k + 1) begin
      first_row = first_row + rows_at(k);
    end
  end
endfunction

function integer levels;
  input dummy;
  begin
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels = levels + 1;
    end
  end
endfunction

localparam LEVELS = levels(1'b0);
localparam TREE_ROWS = first_row(LEVELS) + 2;

wire [WIDTH*TREE_ROWS-1:0] tree;

assign tree[WIDTH*ROWS-1:0] = rows;

genvar l;
genvar t;
generate
  for (l = 0; l < LEVELS; l = l + 1) begin : level
    for (t = 0; t < rows_at(l) / 3; t = t + 1) begin : compress
      wire [WIDTH-1:0] x = tree[WIDTH*(first_row(l)+3*t)+WIDTH-1:WIDTH*(first_row(l)+3*t)];
      wire [WIDTH-1:0] y = tree[WIDTH*(first_row(l)+3*t+1)+WIDTH-1:WIDTH*(first_row(l)+3*t+1)];
      wire [WIDTH-1:0] z = tree[WIDTH*(first_row(l)+3*t+2)+WIDTH-1:WIDTH*(first_row(l)+3*t+2)];
      wire [WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);

      assign tree[WIDTH*(first_row(l+1)+2*t)+WIDTH-1:WIDTH*(first_row(l+1)+2*t)] = x ^ y ^ z;
      assign tree[WIDTH*(first_row(l+1)+2*t+1)+WIDTH-1:WIDTH*(first_row(l+1)+2*t+1)] = {majority[WIDTH-2:0], 1'b0};
    end

    for (t = 0; t < rows_at(l) % 3; t = t + 1) begin : pass
      assign tree[WIDTH*(first_row(l+1)+2*(rows_at(l)/3)+t)+WIDTH-1:WIDTH*(first_row(l+1)+2*(rows_at(l)/3)+t)] =
        tree[WIDTH*(first_row(l)+3*(rows_at(l)/3)+t)+WIDTH-1:WIDTH*(first_row(l)+3*(rows_at(l)/3)+t)];
    end
  end
endgenerate

assign sum = tree[WIDTH*(TREE_ROWS-1)-1:WIDTH*(TREE_ROWS-2)];
assign carry = tree[WIDTH*TREE_ROWS-1:WIDTH*(TREE_ROWS-1)];

endmodule
