// ----------------------------------------------------------------------------
// seaway_solver_core.sv  Gram matrix, factors of G and Q columns
// ----------------------------------------------------------------------------
module seaway_solver_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  cfg_epsilon,

  input  logic         start,
  output logic         fetch,
  input  logic         column_valid,
  input  logic [2:0]   columns,
  input  logic [127:0] column_data,
  output logic         column_release,

  output logic         q_valid,
  output logic [31:0]  q_value,
  output logic         done,
  output logic [3:0]   qexp
);

  localparam int WIDTH_MANTISSA = 48;
  localparam int WIDTH_EXP      = 12;
  localparam int WINDOW         = 2 * WIDTH_MANTISSA + 8;
  localparam int WIDTH_ACC      = WINDOW + 2;
  localparam int WIDTH_GRAM     = 38;
  localparam int WIDTH_BANK     = (WIDTH_MANTISSA > WIDTH_GRAM) ? WIDTH_MANTISSA : WIDTH_GRAM;
  localparam int WIDTH_B        = 26;
  localparam int WIDTH_BLOCK    = 26;
  localparam int WIDTH_ROW      = WIDTH_MANTISSA + WIDTH_BLOCK + 2;
  localparam int WIDTH_HALF     = WIDTH_MANTISSA / 2;
  localparam int WIDTH_ROUND    = $clog2(WIDTH_MANTISSA + 1);
  localparam int WIDTH_LENGTH   = $clog2(WIDTH_ROW + 1);
  localparam int WIDTH_SHIFT    = 8;

  localparam logic signed [WIDTH_MANTISSA-1:0] MANTISSA_ONE = WIDTH_MANTISSA'(1) << (WIDTH_MANTISSA - 2);
  localparam logic signed [WIDTH_EXP-1:0]      EXPONENT_ONE = -WIDTH_EXP'(WIDTH_MANTISSA - 2);

  // A tone column's Z values are held until their block exponent is known,
  // so the next column's first Z value must not arrive before the block
  // rounding has read them. Z columns therefore start at least this many
  // cycles apart, which costs cycles only at the start of a run.
  localparam int COLUMN_GAP = 16;

  // ---------------------------------------------------------------------------
  // Operation format
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    KIND_MAC,
    KIND_WAIT,
    KIND_DIVIDE,
    KIND_RECIPROCAL,
    KIND_END
  } kind_t;

  typedef enum logic [2:0] {
    SOURCE_ZERO,
    SOURCE_COLUMN,
    SOURCE_BANK,
    SOURCE_SCALED,
    SOURCE_RECIPROCAL,
    SOURCE_ONE,
    SOURCE_BLOCK
  } source_t;

  typedef enum logic [1:0] {
    ADDEND_NONE,
    ADDEND_INTEGER,
    ADDEND_BANK
  } addend_t;

  typedef enum logic [2:0] {
    DEST_INTEGER,
    DEST_BANK,
    DEST_SCALED,
    DEST_Z,
    DEST_EXPONENT,
    DEST_Q
  } dest_t;

  typedef struct packed {
    addend_t    addend;
    logic [3:0] addend_index;
  } preload_t;

  typedef struct packed {
    dest_t      dest;
    logic [3:0] dest_index;
  } write_t;

  typedef struct packed {
    logic                        chain_last;
    logic                        real_only;
    logic signed [WIDTH_EXP-1:0] exponent;
    write_t                      write;
  } tag_t;

  typedef struct packed {
    logic       mac;
    source_t    a_source;
    logic [3:0] a_index;
    logic       a_conj;
    source_t    b_source;
    logic [2:0] b_index;
    logic       b_conj;
    logic       neg;
    logic       chain_start;
    logic       chain_last;
    logic       align;
    logic       last_of_column;
    logic       real_only;
    logic [1:0] beat;
    write_t     write;
    preload_t   preload;
  } op_t;

  typedef struct packed {
    kind_t      kind;
    logic [3:0] limit;
    logic [1:0] pivot;
    op_t        op;
  } slot_t;

  localparam op_t OP_NONE = '{a_source: SOURCE_ZERO, b_source: SOURCE_ZERO,
                              write: '{dest: DEST_INTEGER, default: '0},
                              preload: '{addend: ADDEND_NONE, default: '0}, default: '0};

  // Floating operations have a 48-bit b operand and take two beats of the
  // 48x26 multiplier, its upper 24 bits first. Beat 0 is a whole product.
  localparam logic [1:0] BEAT_FIRST  = 2'd1;
  localparam logic [1:0] BEAT_SECOND = 2'd2;

  // ---------------------------------------------------------------------------
  // Triangle indexing
  // ---------------------------------------------------------------------------
  // Bank entries r <= c of a 4x4 matrix are stored in the order
  // (0,0) (0,1) (0,2) (0,3) (1,1) (1,2) (1,3) (2,2) (2,3) (3,3). The scaled
  // registers hold the six entries r < c in the same order.
  localparam logic [3:0] B00 = 4'd0;
  localparam logic [3:0] B01 = 4'd1;
  localparam logic [3:0] B02 = 4'd2;
  localparam logic [3:0] B03 = 4'd3;
  localparam logic [3:0] B11 = 4'd4;
  localparam logic [3:0] B12 = 4'd5;
  localparam logic [3:0] B13 = 4'd6;
  localparam logic [3:0] B22 = 4'd7;
  localparam logic [3:0] B23 = 4'd8;
  localparam logic [3:0] B33 = 4'd9;
  localparam logic [2:0] S01 = 3'd0;
  localparam logic [2:0] S02 = 3'd1;
  localparam logic [2:0] S03 = 3'd2;
  localparam logic [2:0] S12 = 3'd3;
  localparam logic [2:0] S13 = 3'd4;
  localparam logic [2:0] S23 = 3'd5;

  function automatic logic [3:0] upper_index(input int row, input int column);
    case (row)
      0:       return 4'(column);
      1:       return 4'(3 + column);
      2:       return 4'(5 + column);
      default: return 4'd9;
    endcase
  endfunction

  function automatic logic [2:0] off_index(input int row, input int column);
    case (row)
      0:       return 3'(column - 1);
      1:       return 3'(column + 1);
      default: return 3'd5;
    endcase
  endfunction

  function automatic logic [1:0] upper_row(input logic [3:0] index);
    if (index < 4'd4) begin
      return 2'd0;
    end else if (index < 4'd7) begin
      return 2'd1;
    end else if (index < 4'd9) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  function automatic logic [1:0] upper_column(input logic [3:0] index);
    if (index < 4'd4) begin
      return 2'(index);
    end else if (index < 4'd7) begin
      return 2'(index - 4'd3);
    end else if (index < 4'd9) begin
      return 2'(index - 4'd5);
    end
    return 2'd3;
  endfunction

  function automatic logic is_diagonal(input logic [3:0] index);
    return (index == B00) || (index == B11) || (index == B22) || (index == B33);
  endfunction

  // Imaginary parts of the bank entries off the diagonal
  function automatic int off_slot(input logic [3:0] index);
    case (index)
      B01:     return 0;
      B02:     return 1;
      B03:     return 2;
      B12:     return 3;
      B13:     return 4;
      default: return 5;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Factor program
  // ---------------------------------------------------------------------------
  // The factorization leaves U in the scaled registers and 1/d in the
  // reciprocals. V = U^-1 is then formed in the bank above the diagonal, and
  // T = V D^-1 in the scaled registers, each T entry once its U entry has
  // been read for the last time. Results retire in issue order, so a wait
  // for at most n operations in flight holds until every operation issued
  // before the last n has written its result. A divide starts the divider
  // and the program goes on. A reciprocal slot waits for its result.
  function automatic slot_t slot_wait(input logic [3:0] limit);
    slot_t slot;
    slot       = '{kind: KIND_WAIT, op: OP_NONE, default: '0};
    slot.limit = limit;
    return slot;
  endfunction

  function automatic slot_t slot_divide(input logic [1:0] pivot, input logic [3:0] limit);
    slot_t slot;
    slot       = '{kind: KIND_DIVIDE, op: OP_NONE, default: '0};
    slot.limit = limit;
    slot.pivot = pivot;
    return slot;
  endfunction

  function automatic slot_t slot_kind(input kind_t kind);
    slot_t slot;
    slot = '{kind: kind, op: OP_NONE, default: '0};
    return slot;
  endfunction

  function automatic slot_t slot_product(
    input source_t    a_source,
    input logic [3:0] a_index,
    input source_t    b_source,
    input logic [2:0] b_index,
    input dest_t      dest,
    input logic [3:0] dest_index
  );
    slot_t slot;
    slot                     = '{kind: KIND_MAC, op: OP_NONE, default: '0};
    slot.op.mac              = 1'b1;
    slot.op.a_source         = a_source;
    slot.op.a_index          = a_index;
    slot.op.b_source         = b_source;
    slot.op.b_index          = b_index;
    slot.op.chain_start      = 1'b1;
    slot.op.chain_last       = 1'b1;
    slot.op.align            = 1'b1;
    slot.op.write.dest       = dest;
    slot.op.write.dest_index = dest_index;
    return slot;
  endfunction

  // bank[row] * reciprocal[pivot] into scaled[target]
  function automatic slot_t slot_multiply(
    input logic [3:0] row,
    input logic [1:0] pivot,
    input logic [2:0] target
  );
    return slot_product(SOURCE_BANK, row, SOURCE_RECIPROCAL, {1'b0, pivot}, DEST_SCALED,
                        {1'b0, target});
  endfunction

  // F(bank[dest] or 0, a, b, -1) into bank[dest], b conjugated where asked
  function automatic slot_t slot_fused(
    input logic       has_addend,
    input source_t    a_source,
    input logic [3:0] a_index,
    input logic [2:0] b_index,
    input logic       b_conj,
    input logic [3:0] dest_index
  );
    slot_t slot;
    slot                         = slot_product(a_source, a_index, SOURCE_SCALED, b_index, DEST_BANK,
                                                dest_index);
    slot.op.b_conj               = b_conj;
    slot.op.neg                  = 1'b1;
    slot.op.real_only            = is_diagonal(dest_index);
    slot.op.preload.addend       = has_addend ? ADDEND_BANK : ADDEND_NONE;
    slot.op.preload.addend_index = dest_index;
    return slot;
  endfunction

  function automatic slot_t program_step(input logic [5:0] counter);
    case (counter)
      // k = 0
      6'd0:  return slot_divide(2'd0, 4'd9);
      6'd1:  return slot_kind(KIND_RECIPROCAL);
      6'd2:  return slot_multiply(B01, 2'd0, S01);
      6'd3:  return slot_multiply(B02, 2'd0, S02);
      6'd4:  return slot_multiply(B03, 2'd0, S03);
      6'd5:  return slot_wait(4'd2);
      6'd6:  return slot_fused(1'b1, SOURCE_BANK, B01, S01, 1'b1, B11);
      6'd7:  return slot_fused(1'b1, SOURCE_BANK, B02, S01, 1'b1, B12);
      6'd8:  return slot_fused(1'b1, SOURCE_BANK, B03, S01, 1'b1, B13);
      6'd9:  return slot_wait(4'd4);
      6'd10: return slot_fused(1'b1, SOURCE_BANK, B02, S02, 1'b1, B22);
      6'd11: return slot_fused(1'b1, SOURCE_BANK, B03, S02, 1'b1, B23);
      6'd12: return slot_wait(4'd5);
      6'd13: return slot_fused(1'b1, SOURCE_BANK, B03, S03, 1'b1, B33);

      // k = 1
      6'd14: return slot_divide(2'd1, 4'd5);
      6'd15: return slot_kind(KIND_RECIPROCAL);
      6'd16: return slot_multiply(B12, 2'd1, S12);
      6'd17: return slot_multiply(B13, 2'd1, S13);
      6'd18: return slot_wait(4'd1);
      6'd19: return slot_fused(1'b1, SOURCE_BANK, B12, S12, 1'b1, B22);
      6'd20: return slot_fused(1'b1, SOURCE_BANK, B13, S12, 1'b1, B23);
      6'd21: return slot_wait(4'd2);
      6'd22: return slot_fused(1'b1, SOURCE_BANK, B13, S13, 1'b1, B33);

      // k = 2
      6'd23: return slot_divide(2'd2, 4'd2);
      6'd24: return slot_kind(KIND_RECIPROCAL);
      6'd25: return slot_multiply(B23, 2'd2, S23);
      6'd26: return slot_wait(4'd0);
      6'd27: return slot_fused(1'b1, SOURCE_BANK, B23, S23, 1'b1, B33);

      // V next to the diagonal, k = 3 beside it
      6'd28: return slot_fused(1'b0, SOURCE_ONE, 4'd0, S23, 1'b0, B23);
      6'd29: return slot_fused(1'b0, SOURCE_ONE, 4'd0, S12, 1'b0, B12);
      6'd30: return slot_fused(1'b0, SOURCE_ONE, 4'd0, S01, 1'b0, B01);
      6'd31: return slot_divide(2'd3, 4'd3);

      // V[1][3] and V[0][2]
      6'd32: return slot_wait(4'd2);
      6'd33: return slot_fused(1'b0, SOURCE_BANK, B23, S12, 1'b0, B13);
      6'd34: return slot_wait(4'd2);
      6'd35: return slot_fused(1'b0, SOURCE_BANK, B12, S01, 1'b0, B02);
      6'd36: return slot_multiply(B12, 2'd2, S12);
      6'd37: return slot_wait(4'd2);
      6'd38: return slot_fused(1'b1, SOURCE_ONE, 4'd0, S13, 1'b0, B13);
      6'd39: return slot_wait(4'd2);
      6'd40: return slot_fused(1'b1, SOURCE_ONE, 4'd0, S02, 1'b0, B02);
      6'd41: return slot_kind(KIND_RECIPROCAL);
      6'd42: return slot_multiply(B23, 2'd3, S23);

      // V[0][3] and the rest of T
      6'd43: return slot_wait(4'd2);
      6'd44: return slot_fused(1'b0, SOURCE_BANK, B13, S01, 1'b0, B03);
      6'd45: return slot_multiply(B13, 2'd3, S13);
      6'd46: return slot_wait(4'd1);
      6'd47: return slot_fused(1'b1, SOURCE_BANK, B23, S02, 1'b0, B03);
      6'd48: return slot_multiply(B01, 2'd1, S01);
      6'd49: return slot_multiply(B02, 2'd2, S02);
      6'd50: return slot_wait(4'd2);
      6'd51: return slot_fused(1'b1, SOURCE_ONE, 4'd0, S03, 1'b0, B03);
      6'd52: return slot_wait(4'd0);
      6'd53: return slot_multiply(B03, 2'd3, S03);
      6'd54: return slot_wait(4'd0);
      default: return slot_kind(KIND_END);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Tone column steps
  // ---------------------------------------------------------------------------
  // A tone column takes ten Z products, chains j = 0..3 of a = 0..j, and ten
  // products of Q, chains i = 0..3 of j = i..3.
  function automatic logic [1:0] z_chain(input logic [3:0] step);
    if (step == 4'd0) begin
      return 2'd0;
    end else if (step < 4'd3) begin
      return 2'd1;
    end else if (step < 4'd6) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  function automatic logic [1:0] z_term(input logic [3:0] step);
    if (step == 4'd0) begin
      return 2'd0;
    end else if (step < 4'd3) begin
      return 2'(step - 4'd1);
    end else if (step < 4'd6) begin
      return 2'(step - 4'd3);
    end
    return 2'(step - 4'd6);
  endfunction

  function automatic logic [1:0] q_chain(input logic [3:0] step);
    if (step < 4'd4) begin
      return 2'd0;
    end else if (step < 4'd7) begin
      return 2'd1;
    end else if (step < 4'd9) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  function automatic logic [1:0] q_term(input logic [3:0] step);
    if (step < 4'd4) begin
      return 2'(step);
    end else if (step < 4'd7) begin
      return 2'(step - 4'd3);
    end else if (step < 4'd9) begin
      return 2'(step - 4'd5);
    end
    return 2'd3;
  endfunction

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  // Bank: G, then A, then V above the diagonal
  logic signed [WIDTH_BANK-1:0]     bank_re             [10];
  logic signed [WIDTH_BANK-1:0]     bank_im             [10];
  logic signed [WIDTH_BANK-1:0]     off_im              [6];
  logic signed [WIDTH_EXP-1:0]      bank_exponent       [10];
  logic [9:0]                       bank_zero;

  // Scaled: U, then T, above the diagonal
  logic signed [WIDTH_MANTISSA-1:0] scaled_re           [6];
  logic signed [WIDTH_MANTISSA-1:0] scaled_im           [6];
  logic signed [WIDTH_EXP-1:0]      scaled_exponent     [6];
  logic [5:0]                       scaled_zero;

  // Reciprocals of the pivots, the diagonal of D^-1 and of T
  logic signed [WIDTH_MANTISSA-1:0] reciprocal          [4];
  logic signed [WIDTH_EXP-1:0]      reciprocal_exponent [4];

  // Column exponents xt_j of T, then row exponents xv_i of V
  logic signed [WIDTH_EXP-1:0]      line_exponent       [8];

  // Q exponents
  logic signed [WIDTH_EXP-1:0]      qexp_needed;
  logic signed [WIDTH_EXP-1:0]      q_base              [4];
  logic                             singular;

  always_comb begin
    for (int e = 0; e < 10; e++) begin
      bank_im[e] = is_diagonal(4'(e)) ? '0 : off_im[off_slot(4'(e))];
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_GRAM,
    STATE_LOAD,
    STATE_PROGRAM,
    STATE_ALIGN,
    STATE_COLUMNS,
    STATE_QEXP,
    STATE_BASE,
    STATE_FINISH
  } state_t;

  state_t     state;
  op_t        op_next;
  op_t        op;
  slot_t      program_slot;
  logic [3:0] step;
  logic [4:0] column;
  logic [5:0] pc;
  logic [5:0] in_flight;
  logic       issue_last;
  logic       second_beat;
  logic       retire_integer;
  logic       retire_float;
  logic       retire_length;
  logic       column_ready;

  // Tone column passes
  logic       second_run;
  logic       z_phase;
  logic [5:0] z_column;
  logic [4:0] q_column;
  logic [3:0] column_gap;
  logic [1:0] block_ready;
  logic       z_issue;
  logic       q_issue;

  assign program_slot = program_step(pc);

  // A column's last operation releases it in the cycle after issue, so the
  // next column must already be buffered behind it.
  assign column_ready = (op.mac && op.last_of_column) ? (columns >= 3'd2) : column_valid;

  assign z_issue = (state == STATE_COLUMNS) && z_phase && column_ready &&
                   (step != 4'd0 || column_gap == '0);
  assign q_issue = (state == STATE_COLUMNS) && !z_phase && block_ready[q_column[0]];

  always_comb begin
    op_next = OP_NONE;
    case (state)
      STATE_GRAM: begin
        // G[r][c] += Cl[r][k] conj(Cl[c][k])
        if (column_ready) begin
          op_next.mac                  = 1'b1;
          op_next.a_source             = SOURCE_COLUMN;
          op_next.a_index              = {2'b00, upper_row(step)};
          op_next.b_source             = SOURCE_COLUMN;
          op_next.b_index              = {1'b0, upper_column(step)};
          op_next.b_conj               = 1'b1;
          op_next.chain_start          = 1'b1;
          op_next.chain_last           = 1'b1;
          op_next.last_of_column       = (step == 4'd9);
          op_next.preload.addend       = ADDEND_INTEGER;
          op_next.preload.addend_index = step;
          op_next.write.dest_index     = step;
        end
      end
      STATE_LOAD: begin
        // A = N(G, 0)
        op_next.mac                  = 1'b1;
        op_next.chain_start          = 1'b1;
        op_next.chain_last           = 1'b1;
        op_next.preload.addend       = ADDEND_INTEGER;
        op_next.preload.addend_index = step;
        op_next.write.dest           = DEST_BANK;
        op_next.write.dest_index     = step;
      end
      STATE_PROGRAM: begin
        if (program_slot.kind == KIND_MAC) begin
          op_next      = program_slot.op;
          op_next.beat = second_beat ? BEAT_SECOND : BEAT_FIRST;
        end
      end
      STATE_COLUMNS: begin
        if (z_issue) begin
          // Z[k][j] = sum_a conj(Cl[a][k]) Tb[a][j], step = (j, a)
          op_next.mac                 = 1'b1;
          op_next.a_source            = (z_term(step) == z_chain(step)) ? SOURCE_RECIPROCAL :
                                                                          SOURCE_SCALED;
          op_next.a_index             = (z_term(step) == z_chain(step)) ?
                                        {2'b00, z_chain(step)} :
                                        {1'b0, off_index(int'(z_term(step)), int'(z_chain(step)))};
          op_next.b_source            = SOURCE_COLUMN;
          op_next.b_index             = {1'b0, z_term(step)};
          op_next.b_conj              = 1'b1;
          op_next.chain_start         = (z_term(step) == 2'd0);
          op_next.chain_last          = (z_term(step) == z_chain(step));
          op_next.last_of_column      = (step == 4'd9);
          op_next.write.dest          = DEST_Z;
          op_next.write.dest_index    = {1'b0, z_column[0], z_chain(step)};
        end else if (q_issue) begin
          // acc[k][i] = sum_j Zb[k][j] conj(Vb[i][j]), step = (i, j)
          op_next.mac                 = 1'b1;
          op_next.a_source            = (q_term(step) == q_chain(step)) ? SOURCE_ONE : SOURCE_BANK;
          op_next.a_index             = upper_index(int'(q_chain(step)), int'(q_term(step)));
          op_next.a_conj              = 1'b1;
          op_next.b_source            = SOURCE_BLOCK;
          op_next.b_index             = {q_column[0], q_term(step)};
          op_next.chain_start         = (q_term(step) == q_chain(step));
          op_next.chain_last          = (q_term(step) == 2'd3);
          op_next.write.dest          = second_run ? DEST_Q : DEST_EXPONENT;
          op_next.write.dest_index    = {2'b00, q_chain(step)};
        end
      end
      default: begin
      end
    endcase
  end

  // Issue and results in flight
  assign issue_last = op_next.mac && op_next.chain_last && (op_next.beat != BEAT_FIRST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op        <= OP_NONE;
      in_flight <= '0;
    end else begin
      op        <= op_next;
      in_flight <= in_flight + 6'(issue_last) - 6'(retire_integer) - 6'(retire_float) -
                   6'(retire_length);
    end
  end

  assign column_release = op.mac && op.last_of_column;

  // The mantissa muxes load the operand selects of op with over a hundred
  // pins, so the exponent side, which feeds the adders ahead of fetched,
  // takes its selects from a copy of its own.
  source_t    exponent_a_source;
  logic [3:0] exponent_a_index;
  source_t    exponent_b_source;
  logic [2:0] exponent_b_index;
  addend_t    exponent_addend;
  logic [3:0] exponent_addend_index;
  dest_t      exponent_dest;
  logic [1:0] exponent_dest_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exponent_a_source     <= OP_NONE.a_source;
      exponent_a_index      <= OP_NONE.a_index;
      exponent_b_source     <= OP_NONE.b_source;
      exponent_b_index      <= OP_NONE.b_index;
      exponent_addend       <= OP_NONE.preload.addend;
      exponent_addend_index <= OP_NONE.preload.addend_index;
      exponent_dest         <= OP_NONE.write.dest;
      exponent_dest_index   <= OP_NONE.write.dest_index[1:0];
    end else begin
      exponent_a_source     <= op_next.a_source;
      exponent_a_index      <= op_next.a_index;
      exponent_b_source     <= op_next.b_source;
      exponent_b_index      <= op_next.b_index;
      exponent_addend       <= op_next.preload.addend;
      exponent_addend_index <= op_next.preload.addend_index;
      exponent_dest         <= op_next.write.dest;
      exponent_dest_index   <= op_next.write.dest_index[1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Pivot reciprocal
  // ---------------------------------------------------------------------------
  // The reciprocal floor(2^93 / dI) of a normalized pivot lies in
  // (2^46, 2^47]. The value 2^47 is kept as 2^46 with the exponent one higher.
  localparam int                          WIDTH_NUMERATOR = 2 * WIDTH_MANTISSA;
  localparam logic [WIDTH_NUMERATOR-1:0]  NUMERATOR       = WIDTH_NUMERATOR'(1) << (WIDTH_NUMERATOR - 3);
  localparam logic signed [WIDTH_EXP-1:0] RECIPROCAL_BASE = WIDTH_EXP'(WIDTH_NUMERATOR - 3);

  logic                             divide_start;
  logic                             divide_done;
  logic [WIDTH_MANTISSA-1:0]        divide_quotient;
  logic                             divide_busy;
  logic [1:0]                       divide_row;
  logic signed [WIDTH_EXP-1:0]      divide_exponent;
  logic signed [WIDTH_MANTISSA-1:0] pivot;
  logic                             pivot_ready;
  logic                             pivot_positive;

  assign pivot          = bank_re[upper_index(int'(program_slot.pivot), int'(program_slot.pivot))]
                          [WIDTH_MANTISSA-1:0];
  assign pivot_ready    = (state == STATE_PROGRAM) && (program_slot.kind == KIND_DIVIDE) &&
                          (in_flight <= 6'(program_slot.limit)) && !divide_busy;
  assign pivot_positive = (pivot > WIDTH_MANTISSA'(0));
  assign divide_start   = pivot_ready && pivot_positive;

  seaway_solver_divider #(
    .WIDTH_DEN (WIDTH_MANTISSA),
    .WIDTH_QUO (WIDTH_MANTISSA)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divide_start),
    .numerator   (NUMERATOR),
    .denominator (pivot),
    .done        (divide_done),
    .quotient    (divide_quotient)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_busy     <= 1'b0;
      divide_row      <= '0;
      divide_exponent <= '0;
      for (int k = 0; k < 4; k++) begin
        reciprocal[k]          <= '0;
        reciprocal_exponent[k] <= '0;
      end
    end else begin
      if (divide_start) begin
        divide_busy     <= 1'b1;
        divide_row      <= program_slot.pivot;
        divide_exponent <= bank_exponent[upper_index(int'(program_slot.pivot),
                                                     int'(program_slot.pivot))];
      end else if (divide_done) begin
        divide_busy <= 1'b0;
        if (divide_quotient[WIDTH_MANTISSA-1]) begin
          reciprocal[divide_row]          <= MANTISSA_ONE;
          reciprocal_exponent[divide_row] <= -RECIPROCAL_BASE + WIDTH_EXP'(1) - divide_exponent;
        end else begin
          reciprocal[divide_row]          <= divide_quotient;
          reciprocal_exponent[divide_row] <= -RECIPROCAL_BASE - divide_exponent;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line exponents
  // ---------------------------------------------------------------------------
  // xt_j over T[a][j] (a < j) and r_j, xv_i over one and V[i][j] (j > i),
  // each over the nonzero entries
  logic signed [WIDTH_EXP-1:0] line_largest [8];
  logic [3:0]                  qexp_limited;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      line_largest[j] = reciprocal_exponent[j];
      for (int a = 0; a < j; a++) begin
        if (!scaled_zero[off_index(a, j)] &&
            scaled_exponent[off_index(a, j)] > line_largest[j]) begin
          line_largest[j] = scaled_exponent[off_index(a, j)];
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      line_largest[4+i] = EXPONENT_ONE;
      for (int j = i + 1; j < 4; j++) begin
        if (!bank_zero[upper_index(i, j)] &&
            bank_exponent[upper_index(i, j)] > line_largest[4+i]) begin
          line_largest[4+i] = bank_exponent[upper_index(i, j)];
        end
      end
    end
    if (qexp_needed > WIDTH_EXP'(14)) begin
      qexp_limited = 4'd14;
    end else begin
      qexp_limited = 4'(qexp_needed);
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      column      <= '0;
      step        <= '0;
      pc          <= '0;
      second_beat <= 1'b0;
      singular    <= 1'b0;
      second_run  <= 1'b0;
      z_phase     <= 1'b1;
      z_column    <= '0;
      q_column    <= '0;
      column_gap  <= '0;
      qexp        <= '0;
      fetch       <= 1'b0;
      done        <= 1'b0;
      for (int e = 0; e < 8; e++) begin
        line_exponent[e] <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        q_base[i] <= '0;
      end
    end else begin
      fetch <= 1'b0;
      done  <= 1'b0;
      if (column_gap != '0) begin
        column_gap <= column_gap - 4'd1;
      end
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state    <= STATE_GRAM;
            column   <= '0;
            step     <= '0;
            singular <= 1'b0;
          end
        end

        STATE_GRAM: begin
          if (op_next.mac) begin
            step <= step + 4'd1;
            if (step == 4'd9) begin
              step   <= '0;
              column <= column + 5'd1;
              if (column == 5'd31) begin
                state <= STATE_LOAD;
                fetch <= 1'b1;
              end
            end
          end
        end

        // LOAD reads each G entry ten operations after its last Gram write,
        // as the Gram chains read their own sums.
        STATE_LOAD: begin
          step <= step + 4'd1;
          if (step == 4'd9) begin
            step  <= '0;
            pc    <= '0;
            state <= STATE_PROGRAM;
          end
        end

        STATE_PROGRAM: begin
          case (program_slot.kind)
            KIND_MAC: begin
              second_beat <= !second_beat;
              if (second_beat) begin
                pc <= pc + 6'd1;
              end
            end
            KIND_WAIT: begin
              if (in_flight <= 6'(program_slot.limit)) begin
                pc <= pc + 6'd1;
              end
            end
            // A pivot of zero or below gives the special result.
            KIND_DIVIDE: begin
              if (pivot_ready) begin
                if (pivot_positive) begin
                  pc <= pc + 6'd1;
                end else begin
                  singular <= 1'b1;
                  state    <= STATE_ALIGN;
                end
              end
            end
            KIND_RECIPROCAL: begin
              if (!divide_busy) begin
                pc <= pc + 6'd1;
              end
            end
            default: begin
              state <= STATE_ALIGN;
            end
          endcase
        end

        STATE_ALIGN: begin
          for (int e = 0; e < 8; e++) begin
            line_exponent[e] <= line_largest[e];
          end
          state      <= STATE_COLUMNS;
          second_run <= 1'b0;
          z_phase    <= 1'b1;
          z_column   <= '0;
          q_column   <= '0;
          step       <= '0;
        end

        // Z(0), Z(1), Q(0), Z(2), Q(1), ..., Z(31), Q(30), Q(31)
        STATE_COLUMNS: begin
          if (z_issue) begin
            step <= (step == 4'd9) ? 4'd0 : step + 4'd1;
            if (step == 4'd0) begin
              column_gap <= 4'(COLUMN_GAP - 1);
            end
            if (step == 4'd9) begin
              z_column <= z_column + 6'd1;
              z_phase  <= (z_column == 6'd0);
              if (z_column == 6'd31 && !second_run) begin
                fetch <= 1'b1;
              end
            end
          end else if (q_issue) begin
            step <= (step == 4'd9) ? 4'd0 : step + 4'd1;
            if (step == 4'd9) begin
              q_column <= q_column + 5'd1;
              if (!z_column[5]) begin
                z_phase <= 1'b1;
              end else if (q_column == 5'd31) begin
                state <= second_run ? STATE_FINISH : STATE_QEXP;
              end
            end
          end
        end

        // qexp = min(14, max(0, bits(acc) + xq)) over the first run
        STATE_QEXP: begin
          if (in_flight == '0) begin
            qexp  <= singular ? 4'd0 : qexp_limited;
            state <= STATE_BASE;
          end
        end

        STATE_BASE: begin
          for (int i = 0; i < 4; i++) begin
            q_base[i] <= WIDTH_EXP'(qexp) - WIDTH_EXP'(30) - line_exponent[4+i];
          end
          state      <= STATE_COLUMNS;
          second_run <= 1'b1;
          z_phase    <= 1'b1;
          z_column   <= '0;
          q_column   <= '0;
          step       <= '0;
        end

        STATE_FINISH: begin
          if (in_flight == '0) begin
            state <= STATE_IDLE;
            done  <= 1'b1;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Operand fetch
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic signed [WIDTH_MANTISSA-1:0] re;
    logic signed [WIDTH_MANTISSA-1:0] im;
  } mantissa_t;

  typedef struct packed {
    logic signed [WIDTH_EXP-1:0] exponent;
    logic                        zero;
  } scale_t;

  logic signed [WIDTH_MANTISSA-1:0] column_re [4];
  logic signed [WIDTH_MANTISSA-1:0] column_im [4];
  logic signed [WIDTH_BLOCK-1:0]    block_re  [2][4];
  logic signed [WIDTH_BLOCK-1:0]    block_im  [2][4];
  logic signed [WIDTH_EXP-1:0]      block_exponent [2];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      column_re[i] = WIDTH_MANTISSA'($signed(column_data[32*i+:16]));
      column_im[i] = WIDTH_MANTISSA'($signed(column_data[32*i+16+:16]));
    end
  end

  // Entries pass as arguments, so that simulation follows their changes.
  // Scaled entries 6 to 9 do not exist and read as zero.
  mantissa_t bank_mantissas   [10];
  scale_t    bank_scales      [10];
  mantissa_t scaled_mantissas [10];
  scale_t    scaled_scales    [10];

  always_comb begin
    for (int e = 0; e < 10; e++) begin
      bank_mantissas[e]   = '{re: bank_re[e][WIDTH_MANTISSA-1:0], im: bank_im[e][WIDTH_MANTISSA-1:0]};
      bank_scales[e]      = '{exponent: bank_exponent[e], zero: bank_zero[e]};
      scaled_mantissas[e] = '0;
      scaled_scales[e]    = '{exponent: '0, zero: 1'b1};
    end
    for (int e = 0; e < 6; e++) begin
      scaled_mantissas[e] = '{re: scaled_re[e], im: scaled_im[e]};
      scaled_scales[e]    = '{exponent: scaled_exponent[e], zero: scaled_zero[e]};
    end
  end

  function automatic mantissa_t pick_mantissa(input logic [3:0] index, input mantissa_t entries [10]);
    mantissa_t value;
    value = '0;
    for (int e = 0; e < 10; e++) begin
      if (index == 4'(e)) begin
        value = entries[e];
      end
    end
    return value;
  endfunction

  function automatic scale_t pick_scale(input logic [3:0] index, input scale_t entries [10]);
    scale_t value;
    value = '{exponent: '0, zero: 1'b1};
    for (int e = 0; e < 10; e++) begin
      if (index == 4'(e)) begin
        value = entries[e];
      end
    end
    return value;
  endfunction

  // Operand selection
  mantissa_t operand_a;
  mantissa_t operand_b;
  scale_t    scale_a;
  scale_t    scale_b;

  always_comb begin
    case (op.a_source)
      SOURCE_COLUMN: begin
        operand_a = '{re: column_re[op.a_index[1:0]], im: column_im[op.a_index[1:0]]};
      end
      SOURCE_BANK: begin
        operand_a = pick_mantissa(op.a_index, bank_mantissas);
      end
      SOURCE_SCALED: begin
        operand_a = pick_mantissa(op.a_index, scaled_mantissas);
      end
      SOURCE_RECIPROCAL: begin
        operand_a = '{re: reciprocal[op.a_index[1:0]], im: '0};
      end
      SOURCE_ONE: begin
        operand_a = '{re: MANTISSA_ONE, im: '0};
      end
      default: begin
        operand_a = '0;
      end
    endcase

    case (op.b_source)
      SOURCE_COLUMN: begin
        operand_b = '{re: column_re[op.b_index[1:0]], im: column_im[op.b_index[1:0]]};
      end
      SOURCE_SCALED: begin
        operand_b = pick_mantissa({1'b0, op.b_index}, scaled_mantissas);
      end
      SOURCE_RECIPROCAL: begin
        operand_b = '{re: reciprocal[op.b_index[1:0]], im: '0};
      end
      SOURCE_BLOCK: begin
        operand_b = '{re: WIDTH_MANTISSA'(block_re[op.b_index[2]][op.b_index[1:0]]),
                      im: WIDTH_MANTISSA'(block_im[op.b_index[2]][op.b_index[1:0]])};
      end
      default: begin
        operand_b = '0;
      end
    endcase
  end

  always_comb begin
    case (exponent_a_source)
      SOURCE_COLUMN: begin
        scale_a = '{exponent: '0, zero: 1'b0};
      end
      SOURCE_BANK: begin
        scale_a = pick_scale(exponent_a_index, bank_scales);
      end
      SOURCE_SCALED: begin
        scale_a = pick_scale(exponent_a_index, scaled_scales);
      end
      SOURCE_RECIPROCAL: begin
        scale_a = '{exponent: reciprocal_exponent[exponent_a_index[1:0]], zero: 1'b0};
      end
      SOURCE_ONE: begin
        scale_a = '{exponent: EXPONENT_ONE, zero: 1'b0};
      end
      default: begin
        scale_a = '{exponent: '0, zero: 1'b1};
      end
    endcase

    case (exponent_b_source)
      SOURCE_COLUMN,
      SOURCE_BLOCK: begin
        scale_b = '{exponent: '0, zero: 1'b0};
      end
      SOURCE_SCALED: begin
        scale_b = pick_scale({1'b0, exponent_b_index}, scaled_scales);
      end
      SOURCE_RECIPROCAL: begin
        scale_b = '{exponent: reciprocal_exponent[exponent_b_index[1:0]], zero: 1'b0};
      end
      default: begin
        scale_b = '{exponent: '0, zero: 1'b1};
      end
    endcase
  end

  // Exponent of the addend for the alignment of a fused operation
  scale_t addend_scale;

  always_comb begin
    addend_scale = '{exponent: '0, zero: 1'b1};
    if (exponent_addend == ADDEND_BANK) begin
      addend_scale = pick_scale(exponent_addend_index, bank_scales);
    end
  end

  // ---------------------------------------------------------------------------
  // Exponents of the tone column products
  // ---------------------------------------------------------------------------
  // The a operand of a Z product is T[a][j], brought to xt_j, and that of a Q
  // product is V[i][j], brought to xv_i. A Z result carries xt_j. A Q result
  // carries zx_k + xv_i + 15 in the first run and its rounding shift
  // qexp - 30 - zx_k - xv_i in the second.
  logic                        pass_product;
  logic [2:0]                  line_index;
  logic signed [WIDTH_EXP-1:0] line_shift;
  logic signed [WIDTH_EXP-1:0] pass_exponent;
  logic signed [WIDTH_EXP-1:0] q_shift;
  logic signed [WIDTH_EXP-1:0] block_exponent_of;

  // Rounding shifts pass in WIDTH_SHIFT bits, since the Q shift of a value
  // far below the largest one can pass 63 while its 76-bit row still holds
  // bits above that.
  localparam logic signed [WIDTH_EXP-1:0] ROUND_RIGHT = WIDTH_EXP'((1 << (WIDTH_SHIFT - 1)) - 1);
  localparam logic signed [WIDTH_EXP-1:0] ROUND_LEFT  = -WIDTH_EXP'(1 << (WIDTH_SHIFT - 1));

  function automatic logic signed [WIDTH_EXP-1:0] limit_round(
    input logic signed [WIDTH_EXP-1:0] shift
  );
    if (shift > ROUND_RIGHT) begin
      return ROUND_RIGHT;
    end else if (shift < ROUND_LEFT) begin
      return ROUND_LEFT;
    end
    return shift;
  endfunction

  always_comb begin
    pass_product      = (exponent_dest == DEST_Z) || (exponent_dest == DEST_EXPONENT) ||
                        (exponent_dest == DEST_Q);
    line_index        = {exponent_dest != DEST_Z, exponent_dest_index};
    line_shift        = line_exponent[line_index] - scale_a.exponent;
    block_exponent_of = block_exponent[exponent_b_index[2]];
    q_shift           = q_base[exponent_dest_index] - block_exponent_of;
    case (exponent_dest)
      DEST_Z:        pass_exponent = line_exponent[line_index];
      DEST_EXPONENT: pass_exponent = block_exponent_of + line_exponent[line_index] +
                                     WIDTH_EXP'(15);
      DEST_Q:        pass_exponent = limit_round(q_shift);
      default:       pass_exponent = '0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Operand register
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                             valid;
    logic signed [WIDTH_MANTISSA-1:0] a_re;
    logic signed [WIDTH_MANTISSA-1:0] a_im;
    logic signed [WIDTH_MANTISSA-1:0] b_re;
    logic signed [WIDTH_MANTISSA-1:0] b_im;
    logic                             a_conj;
    logic                             b_conj;
    logic                             neg;
    logic                             chain_start;
    logic                             chain_last;
    logic [1:0]                       beat;
    logic                             align;
    logic                             real_only;
    logic [WIDTH_ROUND-1:0]           round;
    logic signed [WIDTH_EXP:0]        product_exponent;
    logic                             product_zero;
    logic signed [WIDTH_EXP-1:0]      addend_exponent;
    logic                             addend_zero;
    logic signed [WIDTH_EXP-1:0]      pass_exponent;
    write_t                           write;
    preload_t                         preload;
  } fetched_t;

  fetched_t fetched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched <= '0;
    end else begin
      fetched.valid            <= op.mac;
      fetched.a_re             <= operand_a.re;
      fetched.a_im             <= operand_a.im;
      fetched.b_re             <= operand_b.re;
      fetched.b_im             <= operand_b.im;
      fetched.a_conj           <= op.a_conj;
      fetched.b_conj           <= op.b_conj;
      fetched.neg              <= op.neg;
      fetched.chain_start      <= op.chain_start;
      fetched.chain_last       <= op.chain_last;
      fetched.beat             <= op.beat;
      fetched.align            <= op.align;
      fetched.real_only        <= op.real_only;
      fetched.product_exponent <= (WIDTH_EXP+1)'(scale_a.exponent) +
                                  (WIDTH_EXP+1)'(scale_b.exponent);
      fetched.product_zero     <= scale_a.zero || scale_b.zero;
      fetched.addend_exponent  <= addend_scale.exponent;
      fetched.addend_zero      <= addend_scale.zero;
      fetched.pass_exponent    <= pass_exponent;
      fetched.write            <= op.write;
      fetched.preload          <= op.preload;
      if (!pass_product || line_shift < 0) begin
        fetched.round <= '0;
      end else if (line_shift > WIDTH_EXP'(WIDTH_MANTISSA)) begin
        fetched.round <= WIDTH_ROUND'(WIDTH_MANTISSA);
      end else begin
        fetched.round <= WIDTH_ROUND'(line_shift);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Alignment and operand rounding
  // ---------------------------------------------------------------------------
  // c + sign a b is summed in a window of WINDOW bits whose top is the higher
  // of c.x + WIDTH_MANTISSA and a.x + b.x + 2 WIDTH_MANTISSA. The operand
  // below the top is placed where it would stand on top (c at ADDEND_LOW, the
  // product at PRODUCT_LOW) and shifted right by align_shift. Both placed
  // operands are narrower than 127 bits, so clamping the shift at 127 gives
  // the same floor as the exact shift. Tone column products round the a
  // operand to its line exponent first, so a conjugated entry is conjugated
  // after its rounding.
  localparam int ADDEND_LOW  = WINDOW - WIDTH_MANTISSA;
  localparam int PRODUCT_LOW = WINDOW - 2 * WIDTH_MANTISSA;

  logic signed [WIDTH_EXP+1:0]      difference;
  logic                             addend_on_top;
  logic signed [WIDTH_EXP+1:0]      shift_wide;
  logic [1:0]                       align_mode;
  logic [6:0]                       align_shift;
  logic signed [WIDTH_EXP-1:0]      window_exponent;
  logic signed [WIDTH_MANTISSA:0]   halved_re;
  logic signed [WIDTH_MANTISSA:0]   halved_im;
  logic signed [WIDTH_MANTISSA-1:0] rounded_re;
  logic signed [WIDTH_MANTISSA-1:0] rounded_im;
  logic signed [WIDTH_B-1:0]        b_part_re;
  logic signed [WIDTH_B-1:0]        b_part_im;
  tag_t                             tag;

  function automatic logic [6:0] limit_shift(
    input logic signed [WIDTH_EXP+1:0] shift
  );
    if (shift < (WIDTH_EXP+2)'(0)) begin
      return '0;
    end else if (shift > (WIDTH_EXP+2)'(127)) begin
      return 7'd127;
    end
    return 7'(shift);
  endfunction

  always_comb begin
    difference    = (WIDTH_EXP+2)'(fetched.product_exponent) -
                    (WIDTH_EXP+2)'(fetched.addend_exponent);
    addend_on_top = fetched.product_zero ||
                    (!fetched.addend_zero &&
                     difference <= -(WIDTH_EXP+2)'(WIDTH_MANTISSA));
    if (addend_on_top) begin
      shift_wide      = -difference - (WIDTH_EXP+2)'(WIDTH_MANTISSA);
      window_exponent = fetched.addend_exponent - WIDTH_EXP'(ADDEND_LOW);
      align_mode      = 2'd2;
    end else begin
      shift_wide      = difference + (WIDTH_EXP+2)'(WIDTH_MANTISSA);
      window_exponent = WIDTH_EXP'(fetched.product_exponent) - WIDTH_EXP'(PRODUCT_LOW);
      align_mode      = 2'd1;
    end
    align_shift = limit_shift(shift_wide);
    if (!fetched.align) begin
      align_mode      = 2'd0;
      align_shift     = '0;
      window_exponent = fetched.pass_exponent;
    end

    // R(a, s) = (floor(2a / 2^s) + 1) >> 1, which also holds for s = 0
    halved_re  = ((WIDTH_MANTISSA+1)'(fetched.a_re) <<< 1) >>> fetched.round;
    halved_im  = ((WIDTH_MANTISSA+1)'(fetched.a_im) <<< 1) >>> fetched.round;
    rounded_re = WIDTH_MANTISSA'((halved_re + (WIDTH_MANTISSA+1)'(1)) >>> 1);
    rounded_im = WIDTH_MANTISSA'((halved_im + (WIDTH_MANTISSA+1)'(1)) >>> 1);

    case (fetched.beat)
      BEAT_FIRST: begin
        b_part_re = WIDTH_B'(fetched.b_re >>> WIDTH_HALF);
        b_part_im = WIDTH_B'(fetched.b_im >>> WIDTH_HALF);
      end
      BEAT_SECOND: begin
        b_part_re = WIDTH_B'({1'b0, fetched.b_re[WIDTH_HALF-1:0]});
        b_part_im = WIDTH_B'({1'b0, fetched.b_im[WIDTH_HALF-1:0]});
      end
      default: begin
        b_part_re = fetched.b_re[WIDTH_B-1:0];
        b_part_im = fetched.b_im[WIDTH_B-1:0];
      end
    endcase

    tag.chain_last = fetched.chain_last;
    tag.real_only  = fetched.real_only;
    tag.exponent   = window_exponent;
    tag.write      = fetched.write;
  end

  // ---------------------------------------------------------------------------
  // Multiply-accumulate
  // ---------------------------------------------------------------------------
  preload_t                     preload_select;
  logic signed [WIDTH_BANK-1:0] preload_re;
  logic signed [WIDTH_BANK-1:0] preload_im;
  logic                         mac_valid;
  logic signed [WIDTH_ACC-1:0]  mac_re;
  logic signed [WIDTH_ACC-1:0]  mac_im;
  tag_t                         mac_tag;

  seaway_solver_mac #(
    .WIDTH_A           (WIDTH_MANTISSA),
    .WIDTH_B           (WIDTH_B),
    .WIDTH_PRODUCT     (2 * WIDTH_MANTISSA + 1),
    .MERGE_SHIFT       (WIDTH_HALF),
    .WIDTH_PRELOAD     (WIDTH_BANK),
    .WIDTH_ACC         (WIDTH_ACC),
    .WINDOW            (WINDOW),
    .WIDTH_TAG         ($bits(tag_t)),
    .WIDTH_PRELOAD_TAG ($bits(preload_t))
  ) u_mac (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (fetched.valid),
    .in_a_re          (rounded_re),
    .in_a_im          (rounded_im),
    .in_b_re          (b_part_re),
    .in_b_im          (b_part_im),
    .in_conj_a        (fetched.a_conj),
    .in_conj_b        (fetched.b_conj),
    .in_neg           (fetched.neg),
    .in_start         (fetched.chain_start),
    .in_beat          (fetched.beat),
    .in_align         (align_mode),
    .in_shift         (align_shift),
    .in_tag           (tag),
    .in_preload_tag   (fetched.preload),
    .preload_tag      (preload_select),
    .preload_re       (preload_re),
    .preload_im       (preload_im),
    .out_valid        (mac_valid),
    .out_re           (mac_re),
    .out_im           (mac_im),
    .out_tag          (mac_tag)
  );

  // The addend is read three stages into the multiply, so a Gram entry written
  // ten operations earlier is already back in the bank.
  logic signed [WIDTH_BANK-1:0] addend_re;
  logic signed [WIDTH_BANK-1:0] addend_im;

  always_comb begin
    addend_re = '0;
    addend_im = '0;
    for (int e = 0; e < 10; e++) begin
      if (preload_select.addend_index == 4'(e)) begin
        addend_re = bank_re[e];
        addend_im = bank_im[e];
      end
    end

    preload_re = '0;
    preload_im = '0;
    case (preload_select.addend)
      ADDEND_INTEGER: begin
        preload_re = addend_re;
        preload_im = addend_im;
      end
      ADDEND_BANK: begin
        preload_re = WIDTH_BANK'($signed(addend_re[WIDTH_MANTISSA-1:0]));
        preload_im = WIDTH_BANK'($signed(addend_im[WIDTH_MANTISSA-1:0]));
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Integer results and Q rounding
  // ---------------------------------------------------------------------------
  logic        gram_valid;
  logic        q_round;
  logic        length_in;
  logic [15:0] q_re;
  logic [15:0] q_im;

  assign gram_valid = mac_valid && mac_tag.chain_last && (mac_tag.write.dest == DEST_INTEGER);
  assign q_round    = mac_valid && mac_tag.chain_last && (mac_tag.write.dest == DEST_Q);
  assign length_in  = mac_valid && mac_tag.chain_last &&
                      ((mac_tag.write.dest == DEST_Z) || (mac_tag.write.dest == DEST_EXPONENT));

  seaway_solver_round #(
    .WIDTH_IN    (WIDTH_ROW),
    .WIDTH_OUT   (16),
    .WIDTH_SHIFT (WIDTH_SHIFT)
  ) u_round (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (q_round),
    .in_re     (mac_re[WIDTH_ROW-1:0]),
    .in_im     (mac_im[WIDTH_ROW-1:0]),
    .in_shift  (mac_tag.exponent[WIDTH_SHIFT-1:0]),
    .out_valid (q_valid),
    .out_re    (q_re),
    .out_im    (q_im)
  );

  assign retire_integer = gram_valid || q_valid;

  // ---------------------------------------------------------------------------
  // Floating results
  // ---------------------------------------------------------------------------
  logic                             float_valid;
  logic signed [WIDTH_MANTISSA-1:0] float_re;
  logic signed [WIDTH_MANTISSA-1:0] float_im;
  logic signed [WIDTH_EXP-1:0]      float_exponent;
  logic                             float_zero;
  write_t                           float_write;
  logic                             is_float;

  assign is_float = (mac_tag.write.dest == DEST_BANK) || (mac_tag.write.dest == DEST_SCALED);

  seaway_solver_normalize #(
    .WIDTH_IN  (WIDTH_ACC),
    .WIDTH_OUT (WIDTH_MANTISSA),
    .WIDTH_EXP (WIDTH_EXP),
    .WIDTH_TAG ($bits(write_t))
  ) u_normalize (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (mac_valid && mac_tag.chain_last && is_float),
    .in_re        (mac_re),
    .in_im        (mac_tag.real_only ? '0 : mac_im),
    .in_exponent  (mac_tag.exponent),
    .in_tag       (mac_tag.write),
    .out_valid    (float_valid),
    .out_re       (float_re),
    .out_im       (float_im),
    .out_exponent (float_exponent),
    .out_zero     (float_zero),
    .out_tag      (float_write)
  );

  assign retire_float = float_valid;

  // ---------------------------------------------------------------------------
  // Bit lengths of Z and of the first run's Q values
  // ---------------------------------------------------------------------------
  // top = bits(v) + exponent. The largest top of a tone column's four Z
  // values sets its block exponent, and that of every Q value sets qexp.
  logic                          length_valid1;
  logic                          length_z1;
  logic                          length_side1;
  logic [1:0]                    length_index1;
  logic signed [WIDTH_EXP-1:0]   length_exponent1;
  logic [WIDTH_ROW-1:0]          magnitude1;
  logic signed [WIDTH_ROW-1:0]   z_hold_re [4];
  logic signed [WIDTH_ROW-1:0]   z_hold_im [4];
  logic [WIDTH_ROW-1:0]          magnitude [2];

  always_comb begin
    magnitude[0] = mac_re[WIDTH_ROW-1] ? WIDTH_ROW'(-mac_re[WIDTH_ROW-1:0]) :
                                         WIDTH_ROW'(mac_re[WIDTH_ROW-1:0]);
    magnitude[1] = mac_im[WIDTH_ROW-1] ? WIDTH_ROW'(-mac_im[WIDTH_ROW-1:0]) :
                                         WIDTH_ROW'(mac_im[WIDTH_ROW-1:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_valid1    <= 1'b0;
      length_z1        <= 1'b0;
      length_side1     <= 1'b0;
      length_index1    <= '0;
      length_exponent1 <= '0;
      magnitude1       <= '0;
      for (int j = 0; j < 4; j++) begin
        z_hold_re[j] <= '0;
        z_hold_im[j] <= '0;
      end
    end else begin
      length_valid1    <= length_in;
      length_z1        <= (mac_tag.write.dest == DEST_Z);
      length_side1     <= mac_tag.write.dest_index[2];
      length_index1    <= mac_tag.write.dest_index[1:0];
      length_exponent1 <= mac_tag.exponent;
      magnitude1       <= magnitude[0] | magnitude[1];
      if (length_in && mac_tag.write.dest == DEST_Z) begin
        z_hold_re[mac_tag.write.dest_index[1:0]] <= mac_re[WIDTH_ROW-1:0];
        z_hold_im[mac_tag.write.dest_index[1:0]] <= mac_im[WIDTH_ROW-1:0];
      end
    end
  end

  logic                        length_valid2;
  logic                        length_z2;
  logic                        length_side2;
  logic [1:0]                  length_index2;
  logic signed [WIDTH_EXP-1:0] length_exponent2;
  logic [WIDTH_LENGTH-1:0]     length2;
  logic                        nonzero2;
  logic [WIDTH_LENGTH-1:0]     length;

  always_comb begin
    length = '0;
    for (int b = 0; b < WIDTH_ROW; b++) begin
      if (magnitude1[b]) begin
        length = WIDTH_LENGTH'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_valid2    <= 1'b0;
      length_z2        <= 1'b0;
      length_side2     <= 1'b0;
      length_index2    <= '0;
      length_exponent2 <= '0;
      length2          <= '0;
      nonzero2         <= 1'b0;
    end else begin
      length_valid2    <= length_valid1;
      length_z2        <= length_z1;
      length_side2     <= length_side1;
      length_index2    <= length_index1;
      length_exponent2 <= length_exponent1;
      length2          <= length;
      nonzero2         <= (magnitude1 != '0);
    end
  end

  assign retire_length = length_valid2;

  // Largest tops
  logic signed [WIDTH_EXP-1:0] top;
  logic signed [WIDTH_EXP-1:0] column_top;
  logic                        column_live;
  logic                        column_done;
  logic                        column_side;

  assign top = WIDTH_EXP'(length2) + length_exponent2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_top    <= '0;
      column_live   <= 1'b0;
      column_done   <= 1'b0;
      column_side   <= 1'b0;
      qexp_needed   <= '0;
    end else begin
      column_done <= length_valid2 && length_z2 && (length_index2 == 2'd3);
      column_side <= length_side2;
      if (length_valid2 && length_z2) begin
        if (length_index2 == 2'd0) begin
          column_top  <= top;
          column_live <= nonzero2;
        end else if (nonzero2 && (!column_live || top > column_top)) begin
          column_top  <= top;
          column_live <= 1'b1;
        end
      end
      if (state == STATE_ALIGN) begin
        qexp_needed <= '0;
      end else if (length_valid2 && !length_z2 && nonzero2 && top > qexp_needed) begin
        qexp_needed <= top;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Block rounding of Z
  // ---------------------------------------------------------------------------
  // Zb[k][j] = S26(R(Z[k][j], zx_k - xt_j)) with zx_k = largest top - 25, one
  // value a cycle through the rounding unit.
  logic signed [WIDTH_EXP-1:0]   block_next;
  logic signed [WIDTH_EXP-1:0]   block_pending;
  logic signed [WIDTH_SHIFT-1:0] block_shift [4];
  logic                          block_side;
  logic [2:0]                    block_count;
  logic                          rounding;
  logic [1:0]                    rounding_index;
  logic                          rounded_valid;
  logic [1:0]                    rounded_index;
  logic                          rounded_side;
  logic [WIDTH_BLOCK-1:0]        rounded_block_re;
  logic [WIDTH_BLOCK-1:0]        rounded_block_im;
  logic [1:0]                    index_delay [2];
  logic [1:0]                    side_delay;

  assign block_next     = column_live ? column_top - WIDTH_EXP'(WIDTH_BLOCK - 1) : '0;
  assign rounding       = (block_count != '0);
  assign rounding_index = 2'(3'd4 - block_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_pending <= '0;
      block_side    <= 1'b0;
      block_count   <= '0;
      for (int j = 0; j < 4; j++) begin
        block_shift[j] <= '0;
      end
    end else begin
      if (column_done) begin
        block_pending <= block_next;
        block_side    <= column_side;
        for (int j = 0; j < 4; j++) begin
          block_shift[j] <= WIDTH_SHIFT'(limit_round(block_next - line_exponent[j]));
        end
      end
      if (column_done) begin
        block_count <= 3'd4;
      end else if (rounding) begin
        block_count <= block_count - 3'd1;
      end
    end
  end

  seaway_solver_round #(
    .WIDTH_IN    (WIDTH_ROW),
    .WIDTH_OUT   (WIDTH_BLOCK),
    .WIDTH_SHIFT (WIDTH_SHIFT)
  ) u_block_round (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rounding),
    .in_re     (z_hold_re[rounding_index]),
    .in_im     (z_hold_im[rounding_index]),
    .in_shift  (block_shift[rounding_index]),
    .out_valid (rounded_valid),
    .out_re    (rounded_block_re),
    .out_im    (rounded_block_im)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_delay[0] <= '0;
      index_delay[1] <= '0;
      side_delay     <= '0;
    end else begin
      index_delay[0] <= rounding_index;
      index_delay[1] <= index_delay[0];
      side_delay     <= {side_delay[0], block_side};
    end
  end

  assign rounded_index = index_delay[1];
  assign rounded_side  = side_delay[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_ready <= '0;
      for (int p = 0; p < 2; p++) begin
        block_exponent[p] <= '0;
        for (int j = 0; j < 4; j++) begin
          block_re[p][j] <= '0;
          block_im[p][j] <= '0;
        end
      end
    end else begin
      if (rounded_valid) begin
        block_re[rounded_side][rounded_index] <= rounded_block_re;
        block_im[rounded_side][rounded_index] <= rounded_block_im;
        if (rounded_index == 2'd3) begin
          block_ready[rounded_side]    <= 1'b1;
          block_exponent[rounded_side] <= block_pending;
        end
      end
      if (q_issue && step == 4'd9) begin
        block_ready[q_column[0]] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write-back
  // ---------------------------------------------------------------------------
  // The Gram diagonal starts at epsilon, which adds it to the exact sum.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_zero <= '1;
      for (int e = 0; e < 10; e++) begin
        bank_re[e]       <= '0;
        bank_exponent[e] <= '0;
      end
      for (int e = 0; e < 6; e++) begin
        off_im[e] <= '0;
      end
    end else if (state == STATE_IDLE && start) begin
      bank_zero <= '1;
      for (int e = 0; e < 10; e++) begin
        bank_re[e]       <= is_diagonal(4'(e)) ? WIDTH_BANK'(cfg_epsilon) : '0;
        bank_exponent[e] <= '0;
      end
      for (int e = 0; e < 6; e++) begin
        off_im[e] <= '0;
      end
    end else if (gram_valid) begin
      bank_re[mac_tag.write.dest_index] <= mac_re[WIDTH_BANK-1:0];
      if (!is_diagonal(mac_tag.write.dest_index)) begin
        off_im[off_slot(mac_tag.write.dest_index)] <= mac_im[WIDTH_BANK-1:0];
      end
    end else if (float_valid && float_write.dest == DEST_BANK) begin
      bank_re[float_write.dest_index]       <= WIDTH_BANK'(float_re);
      if (!is_diagonal(float_write.dest_index)) begin
        off_im[off_slot(float_write.dest_index)] <= WIDTH_BANK'(float_im);
      end
      bank_exponent[float_write.dest_index] <= float_exponent;
      bank_zero[float_write.dest_index]     <= float_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_zero <= '1;
      for (int e = 0; e < 6; e++) begin
        scaled_re[e]       <= '0;
        scaled_im[e]       <= '0;
        scaled_exponent[e] <= '0;
      end
    end else if (float_valid && float_write.dest == DEST_SCALED) begin
      scaled_re[float_write.dest_index[2:0]]       <= float_re;
      scaled_im[float_write.dest_index[2:0]]       <= float_im;
      scaled_exponent[float_write.dest_index[2:0]] <= float_exponent;
      scaled_zero[float_write.dest_index[2:0]]     <= float_zero;
    end
  end

  // ---------------------------------------------------------------------------
  // Q values
  // ---------------------------------------------------------------------------
  // A singular G sends zeros.
  assign q_value = singular ? '0 : {q_im, q_re};

endmodule
