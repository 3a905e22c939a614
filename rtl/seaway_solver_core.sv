// ----------------------------------------------------------------------------
// seaway_solver_core.sv  Gram matrix, floating sweep and Q rows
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

  localparam int WIDTH_MANTISSA = 24;
  localparam int WIDTH_EXP      = 12;
  localparam int WIDTH_ACC      = 58;
  localparam int WIDTH_BANK     = 38;
  localparam int WIDTH_ROW      = 44;
  localparam int WIDTH_B        = 16;

  // ---------------------------------------------------------------------------
  // Operation format
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    KIND_MAC,
    KIND_BARRIER,
    KIND_DIVIDE
  } kind_t;

  typedef enum logic [3:0] {
    SOURCE_ZERO,
    SOURCE_COLUMN,
    SOURCE_BANK,
    SOURCE_SCALED,
    SOURCE_RECIPROCAL,
    SOURCE_ONE,
    SOURCE_EPSILON,
    SOURCE_SAME
  } source_t;

  typedef enum logic [2:0] {
    ADDEND_NONE,
    ADDEND_INTEGER,
    ADDEND_BANK,
    ADDEND_NEGATED,
    ADDEND_SCALED
  } addend_t;

  typedef enum logic [2:0] {
    DEST_INTEGER,
    DEST_BANK,
    DEST_SCALED,
    DEST_RESIDUAL,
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
    kind_t      kind;
    source_t    a_source;
    logic [3:0] a_index;
    logic       a_conj;
    source_t    b_source;
    logic [1:0] b_index;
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

  localparam op_t OP_NONE = '{kind: KIND_BARRIER, a_source: SOURCE_ZERO, b_source: SOURCE_ZERO,
                              write: '{dest: DEST_INTEGER, default: '0},
                              preload: '{addend: ADDEND_NONE, default: '0}, default: '0};

  // ---------------------------------------------------------------------------
  // Upper-triangle indexing
  // ---------------------------------------------------------------------------
  // Entries r <= c of a Hermitian 4x4 matrix are stored in the order
  // (0,0) (0,1) (0,2) (0,3) (1,1) (1,2) (1,3) (2,2) (2,3) (3,3).
  function automatic logic [3:0] upper_index(input int row, input int column);
    int low;
    int high;
    low  = (row < column) ? row : column;
    high = (row < column) ? column : row;
    case (low)
      0:       return 4'(high);
      1:       return 4'(3 + high);
      2:       return 4'(5 + high);
      default: return 4'd9;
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

  function automatic logic [3:0] diagonal(input int row);
    return upper_index(row, row);
  endfunction

  // ---------------------------------------------------------------------------
  // Inversion program
  // ---------------------------------------------------------------------------
  // Slots 0..63, sixteen a pivot k: divide, three scaled values s_i, wait,
  // six updates of the rest of the upper triangle, the swept column and the
  // pivot, wait. Slots 64..83 sum the column energies t_i of W into the
  // scaled registers, four rows of four columns with a wait after each row.
  // Slots 84..88 subtract the epsilon term.

  // Rows other than k
  function automatic int other(input int k, input int position);
    return (position < k) ? position : position + 1;
  endfunction

  // Pairs of those rows
  function automatic int pair_first(input int pair);
    case (pair)
      0, 1, 2: return 0;
      3, 4:    return 1;
      default: return 2;
    endcase
  endfunction

  function automatic int pair_second(input int pair);
    case (pair)
      0:       return 0;
      1, 3:    return 1;
      default: return 2;
    endcase
  endfunction

  function automatic op_t program_step(input logic [6:0] counter);
    op_t op;
    int  k;
    int  slot;
    int  i;
    int  j;
    int  first;
    int  second;
    op       = OP_NONE;
    op.align = 1'b1;
    if (counter < 7'd64) begin
      k    = int'(counter[5:4]);
      slot = int'(counter[3:0]);
      if (slot == 0) begin
        op.kind = KIND_DIVIDE;
      end else if (slot <= 3) begin
        i                   = other(k, slot - 1);
        op.kind             = KIND_MAC;
        op.a_source         = SOURCE_BANK;
        op.a_index          = upper_index(i, k);
        op.a_conj           = (i > k);
        op.b_source         = SOURCE_RECIPROCAL;
        op.write.dest       = DEST_SCALED;
        op.write.dest_index = 4'(i);
      end else if (slot >= 5 && slot <= 10) begin
        i                       = other(k, pair_first(slot - 5));
        j                       = other(k, pair_second(slot - 5));
        op.kind                 = KIND_MAC;
        op.a_source             = SOURCE_BANK;
        op.a_index              = upper_index(j, k);
        op.a_conj               = (j < k);
        op.b_source             = SOURCE_SCALED;
        op.b_index              = 2'(i);
        op.neg                  = 1'b1;
        op.real_only            = (i == j);
        op.preload.addend       = ADDEND_BANK;
        op.preload.addend_index = upper_index(i, j);
        op.write.dest           = DEST_BANK;
        op.write.dest_index     = upper_index(i, j);
      end else if (slot >= 11 && slot <= 13) begin
        i                   = other(k, slot - 11);
        op.kind             = KIND_MAC;
        op.a_source         = SOURCE_ONE;
        op.b_source         = SOURCE_SCALED;
        op.b_index          = 2'(i);
        op.b_conj           = (i > k);
        op.write.dest       = DEST_BANK;
        op.write.dest_index = upper_index(i, k);
      end else if (slot == 14) begin
        op.kind             = KIND_MAC;
        op.a_source         = SOURCE_RECIPROCAL;
        op.b_source         = SOURCE_ONE;
        op.neg              = 1'b1;
        op.real_only        = 1'b1;
        op.write.dest       = DEST_BANK;
        op.write.dest_index = diagonal(k);
      end
    end else if (counter < 7'd84) begin
      // t_i = t_i + W[a][i] conj(W[a][i]), row a = 0..3
      first  = (int'(counter) - 64) / 5;
      second = (int'(counter) - 64) % 5;
      if (second < 4) begin
        op.kind             = KIND_MAC;
        op.a_source         = SOURCE_BANK;
        op.a_index          = upper_index(first, second);
        op.a_conj           = (first > second);
        op.b_source         = SOURCE_SAME;
        op.b_conj           = (first <= second);
        op.real_only        = 1'b1;
        op.write.dest       = DEST_SCALED;
        op.write.dest_index = 4'(second);
        if (first > 0) begin
          op.preload.addend       = ADDEND_SCALED;
          op.preload.addend_index = 4'(second);
        end
      end
    end else if (counter < 7'd88) begin
      // n_i = -W[i][i] - t_i * epsilon
      i                       = int'(counter) - 84;
      op.kind                 = KIND_MAC;
      op.a_source             = SOURCE_EPSILON;
      op.b_source             = SOURCE_SCALED;
      op.b_index              = 2'(i);
      op.neg                  = 1'b1;
      op.real_only            = 1'b1;
      op.preload.addend       = ADDEND_NEGATED;
      op.preload.addend_index = diagonal(i);
      op.write.dest           = DEST_RESIDUAL;
      op.write.dest_index     = 4'(i);
    end
    if (op.kind == KIND_MAC) begin
      op.chain_start = 1'b1;
      op.chain_last  = 1'b1;
    end
    return op;
  endfunction

  localparam logic [6:0] PROGRAM_LAST = 7'd88;

  // Floating operations have a 24-bit b operand and take two beats of the
  // 24x16 multiplier, its upper twelve bits first. Beat 0 is a whole product.
  localparam logic [1:0] BEAT_FIRST  = 2'd1;
  localparam logic [1:0] BEAT_SECOND = 2'd2;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  // Bank: G, then A, then W
  logic signed [WIDTH_BANK-1:0]     bank_re             [10];
  logic signed [WIDTH_BANK-1:0]     bank_im             [10];
  logic signed [WIDTH_BANK-1:0]     off_im              [6];
  logic signed [WIDTH_EXP-1:0]      bank_exponent       [10];
  logic [9:0]                       bank_zero;
  logic signed [WIDTH_MANTISSA-1:0] scaled_re           [4];
  logic signed [WIDTH_MANTISSA-1:0] scaled_im           [4];
  logic signed [WIDTH_EXP-1:0]      scaled_exponent     [4];
  logic [3:0]                       scaled_zero;
  logic signed [WIDTH_MANTISSA-1:0] reciprocal;
  logic signed [WIDTH_EXP-1:0]      reciprocal_exponent;
  logic signed [WIDTH_MANTISSA-1:0] epsilon;
  logic signed [WIDTH_EXP-1:0]      epsilon_exponent;
  logic                             epsilon_zero;
  logic signed [WIDTH_EXP-1:0]      column_exponent     [4];
  logic signed [6:0]                q_shift             [4];
  logic signed [WIDTH_EXP-1:0]      qexp_needed;

  // Imaginary parts off the diagonal
  function automatic logic is_diagonal(input logic [3:0] index);
    return (index == 4'd0) || (index == 4'd4) || (index == 4'd7) || (index == 4'd9);
  endfunction

  function automatic int off_slot(input int index);
    case (index)
      1:       return 0;
      2:       return 1;
      3:       return 2;
      5:       return 3;
      6:       return 4;
      default: return 5;
    endcase
  endfunction

  always_comb begin
    for (int e = 0; e < 10; e++) begin
      bank_im[e] = is_diagonal(4'(e)) ? '0 : off_im[off_slot(e)];
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_GRAM,
    STATE_GRAM_WAIT,
    STATE_LOAD,
    STATE_PROGRAM,
    STATE_DIVIDE,
    STATE_CHECK,
    STATE_SHIFTS,
    STATE_CLEAR,
    STATE_ROWS,
    STATE_FINISH
  } state_t;

  state_t     state;
  op_t        op_next;
  op_t        op;
  op_t        program_op;
  logic [4:0] column;
  logic [3:0] step;
  logic [6:0] pc;
  logic [5:0] in_flight;
  logic       issue_last;
  logic       second_beat;
  logic       retire_integer;
  logic       retire_float;
  logic       column_ready;
  logic       nonzero;

  assign program_op = program_step(pc);

  // A column's last operation releases it in the cycle after issue, so the
  // next column must already be buffered behind it.
  assign column_ready = (op.kind == KIND_MAC && op.last_of_column) ? (columns >= 3'd2) :
                                                                      column_valid;

  always_comb begin
    op_next = OP_NONE;
    case (state)
      STATE_GRAM: begin
        // G[r][c] += Cl[r][k] conj(Cl[c][k])
        if (column_ready) begin
          op_next.kind                 = KIND_MAC;
          op_next.a_source             = SOURCE_COLUMN;
          op_next.a_index              = {2'b00, upper_row(step)};
          op_next.b_source             = SOURCE_COLUMN;
          op_next.b_index              = upper_column(step);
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
        op_next.kind                 = KIND_MAC;
        op_next.chain_start          = 1'b1;
        op_next.chain_last           = 1'b1;
        op_next.preload.addend       = ADDEND_INTEGER;
        op_next.preload.addend_index = step;
        op_next.write.dest           = DEST_BANK;
        op_next.write.dest_index     = step;
      end
      STATE_PROGRAM: begin
        if (program_op.kind == KIND_MAC) begin
          op_next      = program_op;
          op_next.beat = second_beat ? BEAT_SECOND : BEAT_FIRST;
        end
      end
      STATE_ROWS: begin
        // Q[k][i] = -sum_a conj(Cl[a][k]) Wb[a][i], step = {i, a}
        if (column_ready) begin
          op_next.kind             = KIND_MAC;
          op_next.a_source         = SOURCE_BANK;
          op_next.a_index          = upper_index(int'(step[1:0]), int'(step[3:2]));
          op_next.a_conj           = (step[1:0] > step[3:2]);
          op_next.b_source         = SOURCE_COLUMN;
          op_next.b_index          = step[1:0];
          op_next.b_conj           = 1'b1;
          op_next.neg              = 1'b1;
          op_next.chain_start      = (step[1:0] == 2'd0);
          op_next.chain_last       = (step[1:0] == 2'd3);
          op_next.last_of_column   = (step == 4'd15);
          op_next.write.dest       = DEST_Q;
          op_next.write.dest_index = {2'b00, step[3:2]};
        end
      end
      default: begin
      end
    endcase
  end

  // Issue and results in flight
  assign issue_last = (op_next.kind == KIND_MAC) && op_next.chain_last &&
                      (op_next.beat != BEAT_FIRST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op        <= OP_NONE;
      in_flight <= '0;
    end else begin
      op        <= op_next;
      in_flight <= in_flight + 6'(issue_last) - 6'(retire_integer) - 6'(retire_float);
    end
  end

  assign column_release = (op.kind == KIND_MAC) && op.last_of_column;

  // The mantissa muxes load the operand selects of op with over a hundred
  // pins, so the exponent side, which feeds the adders ahead of fetched,
  // takes its selects from a copy of its own.
  source_t    exponent_a_source;
  logic [3:0] exponent_a_index;
  source_t    exponent_b_source;
  logic [1:0] exponent_b_index;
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
  // The reciprocal floor(2^45 / dI) of a normalized pivot lies in
  // (2^22, 2^23]. The value 2^23 is kept as 2^22 with the exponent one higher.
  logic                             divide_start;
  logic                             divide_done;
  logic [23:0]                      divide_quotient;
  logic signed [WIDTH_MANTISSA-1:0] pivot;
  logic signed [WIDTH_EXP-1:0]      pivot_exponent;
  logic                             pivot_ready;

  assign pivot          = bank_re[diagonal(int'(pc[5:4]))][WIDTH_MANTISSA-1:0];
  assign pivot_exponent = bank_exponent[diagonal(int'(pc[5:4]))];
  assign pivot_ready    = (state == STATE_PROGRAM) && (program_op.kind == KIND_DIVIDE) &&
                          (in_flight == '0);
  assign divide_start   = pivot_ready && (pivot > 24'sd0);

  seaway_solver_divider #(
    .WIDTH_DEN (24),
    .WIDTH_QUO (24)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divide_start),
    .numerator   (48'h2000_0000_0000),
    .denominator (pivot),
    .done        (divide_done),
    .quotient    (divide_quotient)
  );

  // ---------------------------------------------------------------------------
  // Exponents of Q
  // ---------------------------------------------------------------------------
  // Column exponents and shifts
  logic signed [WIDTH_EXP-1:0] column_largest [4];
  logic signed [WIDTH_EXP-1:0] column_shift   [4];
  logic signed [6:0]           q_shift_next   [4];
  logic                        diagonal_negative;
  logic [3:0]                  qexp_limited;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      column_largest[i] = bank_exponent[diagonal(i)];
      for (int a = 0; a < 4; a++) begin
        if (!bank_zero[upper_index(a, i)] &&
            bank_exponent[upper_index(a, i)] > column_largest[i]) begin
          column_largest[i] = bank_exponent[upper_index(a, i)];
        end
      end
    end
    diagonal_negative = (bank_re[0] < 0) && (bank_re[4] < 0) && (bank_re[7] < 0) &&
                        (bank_re[9] < 0);
    if (qexp_needed > WIDTH_EXP'(14)) begin
      qexp_limited = 4'd14;
    end else begin
      qexp_limited = 4'(qexp_needed);
    end
    for (int i = 0; i < 4; i++) begin
      column_shift[i] = WIDTH_EXP'(qexp) - WIDTH_EXP'(30) - column_exponent[i];
      if (column_shift[i] > WIDTH_EXP'(63)) begin
        q_shift_next[i] = 7'sd63;
      end else if (column_shift[i] < -WIDTH_EXP'(64)) begin
        q_shift_next[i] = -7'sd64;
      end else begin
        q_shift_next[i] = 7'(column_shift[i]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  // Epsilon as a floating value
  logic [4:0] epsilon_length;

  always_comb begin
    epsilon_length = '0;
    for (int b = 0; b < 16; b++) begin
      if (cfg_epsilon[b]) begin
        epsilon_length = 5'(b + 1);
      end
    end
  end

  // Sequencer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state               <= STATE_IDLE;
      column              <= '0;
      step                <= '0;
      pc                  <= '0;
      nonzero             <= 1'b0;
      second_beat         <= 1'b0;
      reciprocal          <= '0;
      reciprocal_exponent <= '0;
      epsilon             <= '0;
      epsilon_exponent    <= '0;
      epsilon_zero        <= 1'b1;
      qexp                <= '0;
      fetch               <= 1'b0;
      done                <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        column_exponent[i] <= '0;
        q_shift[i]         <= '0;
      end
    end else begin
      fetch <= 1'b0;
      done  <= 1'b0;
      if (column_release && column_data != '0 &&
          (state == STATE_GRAM || state == STATE_GRAM_WAIT)) begin
        nonzero <= 1'b1;
      end
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state            <= STATE_GRAM;
            column           <= '0;
            step             <= '0;
            nonzero          <= 1'b0;
            epsilon          <= WIDTH_MANTISSA'(cfg_epsilon) << (5'd23 - epsilon_length);
            epsilon_exponent <= WIDTH_EXP'(epsilon_length) - WIDTH_EXP'(23);
            epsilon_zero     <= (cfg_epsilon == '0);
          end
        end

        STATE_GRAM: begin
          if (op_next.kind == KIND_MAC) begin
            step <= step + 4'd1;
            if (step == 4'd9) begin
              step   <= '0;
              column <= column + 5'd1;
              if (column == 5'd31) begin
                state <= STATE_GRAM_WAIT;
                fetch <= 1'b1;
              end
            end
          end
        end

        // Zero C skips the inversion
        STATE_GRAM_WAIT: begin
          if (in_flight == '0) begin
            state <= nonzero ? STATE_LOAD : STATE_CLEAR;
            step  <= '0;
          end
        end

        STATE_LOAD: begin
          step <= step + 4'd1;
          if (step == 4'd9) begin
            step  <= '0;
            pc    <= '0;
            state <= STATE_PROGRAM;
          end
        end

        STATE_PROGRAM: begin
          case (program_op.kind)
            KIND_MAC: begin
              second_beat <= !second_beat;
              if (second_beat) begin
                pc <= pc + 7'd1;
              end
            end
            KIND_DIVIDE: begin
              if (pivot_ready) begin
                state <= (pivot > 24'sd0) ? STATE_DIVIDE : STATE_CLEAR;
              end
            end
            default: begin
              if (in_flight == '0) begin
                pc <= pc + 7'd1;
                if (pc == PROGRAM_LAST) begin
                  state <= STATE_CHECK;
                end
              end
            end
          endcase
        end

        STATE_DIVIDE: begin
          if (divide_done) begin
            if (divide_quotient[23]) begin
              reciprocal          <= 24'sd4194304;
              reciprocal_exponent <= -WIDTH_EXP'(44) - pivot_exponent;
            end else begin
              reciprocal          <= divide_quotient;
              reciprocal_exponent <= -WIDTH_EXP'(45) - pivot_exponent;
            end
            pc    <= pc + 7'd1;
            state <= STATE_PROGRAM;
          end
        end

        STATE_CHECK: begin
          for (int i = 0; i < 4; i++) begin
            column_exponent[i] <= column_largest[i];
          end
          qexp  <= qexp_limited;
          state <= diagonal_negative ? STATE_SHIFTS : STATE_CLEAR;
        end

        STATE_SHIFTS: begin
          for (int i = 0; i < 4; i++) begin
            q_shift[i] <= q_shift_next[i];
          end
          state <= STATE_ROWS;
          step  <= '0;
        end

        // Special results, Q and qexp zero
        STATE_CLEAR: begin
          qexp  <= '0;
          state <= STATE_ROWS;
          step  <= '0;
        end

        STATE_ROWS: begin
          if (op_next.kind == KIND_MAC) begin
            step <= step + 4'd1;
            if (step == 4'd15) begin
              column <= column + 5'd1;
              if (column == 5'd31) begin
                state <= STATE_FINISH;
              end
            end
          end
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
  // Column values and bank entries
  logic signed [WIDTH_MANTISSA-1:0] column_re [4];
  logic signed [WIDTH_MANTISSA-1:0] column_im [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      column_re[i] = WIDTH_MANTISSA'($signed(column_data[32*i+:16]));
      column_im[i] = WIDTH_MANTISSA'($signed(column_data[32*i+16+:16]));
    end
  end

  typedef struct packed {
    logic signed [WIDTH_MANTISSA-1:0] re;
    logic signed [WIDTH_MANTISSA-1:0] im;
    logic signed [WIDTH_EXP-1:0]      exponent;
    logic                             zero;
  } number_t;

  number_t bank_entry [10];

  always_comb begin
    for (int e = 0; e < 10; e++) begin
      bank_entry[e] = '{re: bank_re[e][WIDTH_MANTISSA-1:0], im: bank_im[e][WIDTH_MANTISSA-1:0],
                        exponent: bank_exponent[e], zero: bank_zero[e]};
    end
  end

  function automatic number_t bank_number(input logic [3:0] index, input number_t entries [10]);
    number_t value;
    value = '0;
    for (int e = 0; e < 10; e++) begin
      if (index == 4'(e)) begin
        value = entries[e];
      end
    end
    return value;
  endfunction

  localparam number_t NUMBER_ONE  = '{re: 24'sd4194304, im: '0, exponent: -WIDTH_EXP'(22),
                                      zero: 1'b0};

  // Operand selection
  typedef struct packed {
    logic signed [WIDTH_MANTISSA-1:0] re;
    logic signed [WIDTH_MANTISSA-1:0] im;
  } mantissa_t;

  typedef struct packed {
    logic signed [WIDTH_EXP-1:0] exponent;
    logic                        zero;
  } scale_t;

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
        operand_a = '{re: bank_number(op.a_index, bank_entry).re,
                      im: bank_number(op.a_index, bank_entry).im};
      end
      SOURCE_EPSILON: begin
        operand_a = '{re: epsilon, im: '0};
      end
      SOURCE_RECIPROCAL: begin
        operand_a = '{re: reciprocal, im: '0};
      end
      SOURCE_ONE: begin
        operand_a = '{re: NUMBER_ONE.re, im: NUMBER_ONE.im};
      end
      default: begin
        operand_a = '0;
      end
    endcase

    case (op.b_source)
      SOURCE_COLUMN: begin
        operand_b = '{re: column_re[op.b_index], im: column_im[op.b_index]};
      end
      SOURCE_SCALED: begin
        operand_b = '{re: scaled_re[op.b_index], im: scaled_im[op.b_index]};
      end
      SOURCE_RECIPROCAL: begin
        operand_b = '{re: reciprocal, im: '0};
      end
      SOURCE_ONE: begin
        operand_b = '{re: NUMBER_ONE.re, im: NUMBER_ONE.im};
      end
      SOURCE_EPSILON: begin
        operand_b = '{re: epsilon, im: '0};
      end
      SOURCE_SAME: begin
        operand_b = operand_a;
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
        scale_a = '{exponent: bank_number(exponent_a_index, bank_entry).exponent,
                    zero:     bank_number(exponent_a_index, bank_entry).zero};
      end
      SOURCE_EPSILON: begin
        scale_a = '{exponent: epsilon_exponent, zero: epsilon_zero};
      end
      SOURCE_RECIPROCAL: begin
        scale_a = '{exponent: reciprocal_exponent, zero: 1'b0};
      end
      SOURCE_ONE: begin
        scale_a = '{exponent: NUMBER_ONE.exponent, zero: NUMBER_ONE.zero};
      end
      default: begin
        scale_a = '{exponent: '0, zero: 1'b1};
      end
    endcase

    case (exponent_b_source)
      SOURCE_COLUMN: begin
        scale_b = '{exponent: '0, zero: 1'b0};
      end
      SOURCE_SCALED: begin
        scale_b = '{exponent: scaled_exponent[exponent_b_index], zero: scaled_zero[exponent_b_index]};
      end
      SOURCE_RECIPROCAL: begin
        scale_b = '{exponent: reciprocal_exponent, zero: 1'b0};
      end
      SOURCE_ONE: begin
        scale_b = '{exponent: NUMBER_ONE.exponent, zero: NUMBER_ONE.zero};
      end
      SOURCE_EPSILON: begin
        scale_b = '{exponent: epsilon_exponent, zero: epsilon_zero};
      end
      SOURCE_SAME: begin
        scale_b = scale_a;
      end
      default: begin
        scale_b = '{exponent: '0, zero: 1'b1};
      end
    endcase
  end

  // Exponent of the addend for the alignment of a fused operation
  logic signed [WIDTH_EXP-1:0] addend_exponent;
  logic                        addend_zero;

  always_comb begin
    addend_exponent = '0;
    addend_zero     = 1'b1;
    case (exponent_addend)
      ADDEND_BANK,
      ADDEND_NEGATED: begin
        addend_exponent = bank_number(exponent_addend_index, bank_entry).exponent;
        addend_zero     = bank_number(exponent_addend_index, bank_entry).zero;
      end
      ADDEND_SCALED: begin
        addend_exponent = scaled_exponent[exponent_addend_index[1:0]];
        addend_zero     = scaled_zero[exponent_addend_index[1:0]];
      end
      default: begin
      end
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
    logic [4:0]                       round;
    logic signed [WIDTH_EXP:0]        product_exponent;
    logic                             product_zero;
    logic signed [WIDTH_EXP-1:0]      addend_exponent;
    logic                             addend_zero;
    write_t                           write;
    preload_t                         preload;
  } fetched_t;

  fetched_t fetched;
  logic signed [WIDTH_EXP-1:0] row_shift;

  assign row_shift = column_exponent[exponent_dest_index] - scale_a.exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched <= '0;
    end else begin
      fetched.valid            <= (op.kind == KIND_MAC);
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
      fetched.addend_exponent  <= addend_exponent;
      fetched.addend_zero      <= addend_zero;
      fetched.write            <= op.write;
      fetched.preload          <= op.preload;
      if (exponent_dest != DEST_Q || row_shift < 0) begin
        fetched.round <= '0;
      end else if (row_shift > WIDTH_EXP'(24)) begin
        fetched.round <= 5'd24;
      end else begin
        fetched.round <= 5'(row_shift);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Alignment and second-pass operand rounding
  // ---------------------------------------------------------------------------
  // c + sign a b is summed in a 58-bit window whose top is the higher of
  // c.x + 24 and a.x + b.x + 48. The second pass rounds W[a][i] to its
  // column exponent. A conjugated entry rounds -mQ, which is
  // -floor((mQ + 2^(s-1) - 1) / 2^s), so the MAC can still negate it.
  logic signed [WIDTH_EXP+1:0]      difference;
  logic                             addend_on_top;
  logic signed [WIDTH_EXP+1:0]      shift_wide;
  logic [1:0]                       align_mode;
  logic signed [6:0]                align_shift;
  logic signed [WIDTH_EXP-1:0]      window_exponent;
  logic signed [WIDTH_MANTISSA:0]   half;
  logic signed [WIDTH_MANTISSA:0]   half_im;
  logic signed [WIDTH_MANTISSA-1:0] rounded_re;
  logic signed [WIDTH_MANTISSA-1:0] rounded_im;
  logic signed [WIDTH_B-1:0]        b_part_re;
  logic signed [WIDTH_B-1:0]        b_part_im;
  tag_t                             tag;

  function automatic logic signed [6:0] limit_shift(
    input logic signed [WIDTH_EXP+1:0] shift
  );
    if (shift < -(WIDTH_EXP+2)'(63)) begin
      return -7'sd63;
    end else if (shift > (WIDTH_EXP+2)'(32)) begin
      return 7'sd32;
    end
    return 7'(shift);
  endfunction

  always_comb begin
    difference    = (WIDTH_EXP+2)'(fetched.product_exponent) -
                    (WIDTH_EXP+2)'(fetched.addend_exponent);
    addend_on_top = fetched.product_zero ||
                    (!fetched.addend_zero && difference <= -(WIDTH_EXP+2)'(24));
    if (addend_on_top) begin
      shift_wide      = difference + (WIDTH_EXP+2)'(32);
      window_exponent = fetched.addend_exponent - WIDTH_EXP'(32);
      align_mode      = 2'd2;
    end else begin
      shift_wide      = (WIDTH_EXP+2)'(8) - difference;
      window_exponent = WIDTH_EXP'(fetched.product_exponent) - WIDTH_EXP'(8);
      align_mode      = 2'd1;
    end
    align_shift = limit_shift(shift_wide);
    // Q operations carry their rounding shift in the exponent field.
    if (!fetched.align) begin
      align_mode      = 2'd0;
      align_shift     = '0;
      window_exponent = '0;
      if (fetched.write.dest == DEST_Q) begin
        window_exponent = WIDTH_EXP'(q_shift[fetched.write.dest_index[1:0]]);
      end
    end

    half = '0;
    if (fetched.round != 5'd0) begin
      half[fetched.round-5'd1] = 1'b1;
    end
    half_im = half;
    if (fetched.a_conj && fetched.round != 5'd0) begin
      half_im = half - (WIDTH_MANTISSA+1)'(1);
    end
    rounded_re = WIDTH_MANTISSA'(((WIDTH_MANTISSA+1)'(fetched.a_re) + half) >>> fetched.round);
    rounded_im = WIDTH_MANTISSA'(((WIDTH_MANTISSA+1)'(fetched.a_im) + half_im) >>> fetched.round);

    case (fetched.beat)
      BEAT_FIRST: begin
        b_part_re = WIDTH_B'(fetched.b_re >>> 12);
        b_part_im = WIDTH_B'(fetched.b_im >>> 12);
      end
      BEAT_SECOND: begin
        b_part_re = WIDTH_B'({1'b0, fetched.b_re[11:0]});
        b_part_im = WIDTH_B'({1'b0, fetched.b_im[11:0]});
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
    .WIDTH_PRELOAD     (WIDTH_BANK),
    .WIDTH_ACC         (WIDTH_ACC),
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

  // The addend is read two stages into the multiply, so a Gram entry written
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
      ADDEND_NEGATED: begin
        preload_re = -WIDTH_BANK'($signed(addend_re[WIDTH_MANTISSA-1:0]));
      end
      ADDEND_SCALED: begin
        preload_re = WIDTH_BANK'(scaled_re[preload_select.addend_index[1:0]]);
        preload_im = WIDTH_BANK'(scaled_im[preload_select.addend_index[1:0]]);
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Integer results and Q rounding
  // ---------------------------------------------------------------------------
  // Gram write and Q rounding
  logic        gram_valid;
  logic        is_float;
  logic        q_round;
  logic [15:0] q_re;
  logic [15:0] q_im;

  assign is_float   = (mac_tag.write.dest != DEST_INTEGER) && (mac_tag.write.dest != DEST_Q);
  assign gram_valid = mac_valid && mac_tag.chain_last && (mac_tag.write.dest == DEST_INTEGER);
  assign q_round    = mac_valid && mac_tag.chain_last && (mac_tag.write.dest == DEST_Q);

  seaway_solver_round #(
    .WIDTH_IN  (WIDTH_ROW),
    .WIDTH_OUT (16)
  ) u_round (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (q_round),
    .in_re     (mac_re[WIDTH_ROW-1:0]),
    .in_im     (mac_im[WIDTH_ROW-1:0]),
    .in_shift  (mac_tag.exponent[6:0]),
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

  seaway_solver_normalize #(
    .WIDTH_IN  (WIDTH_ACC),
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

  // q_i = ceil((bitlength(nI) + n.x + 30) / 2) for a positive residual
  logic [4:0]                  residual_length;
  logic signed [WIDTH_EXP-1:0] residual_needed;

  always_comb begin
    residual_length = '0;
    for (int b = 0; b < WIDTH_MANTISSA; b++) begin
      if (float_re[b]) begin
        residual_length = 5'(b + 1);
      end
    end
    residual_needed = ($signed(WIDTH_EXP'(residual_length)) + float_exponent +
                       WIDTH_EXP'(31)) >>> 1;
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
        bank_re[e]       <= (e == 0 || e == 4 || e == 7 || e == 9) ? WIDTH_BANK'(cfg_epsilon) : '0;
        bank_exponent[e] <= '0;
      end
      for (int e = 0; e < 6; e++) begin
        off_im[e] <= '0;
      end
    end else if (state == STATE_CLEAR) begin
      bank_zero <= '1;
      for (int e = 0; e < 10; e++) begin
        bank_re[e]       <= '0;
        bank_exponent[e] <= '0;
      end
      for (int e = 0; e < 6; e++) begin
        off_im[e] <= '0;
      end
    end else if (gram_valid) begin
      bank_re[mac_tag.write.dest_index] <= mac_re[WIDTH_BANK-1:0];
      if (!is_diagonal(mac_tag.write.dest_index)) begin
        off_im[off_slot(int'(mac_tag.write.dest_index))] <= mac_im[WIDTH_BANK-1:0];
      end
    end else if (float_valid && float_write.dest == DEST_BANK) begin
      bank_re[float_write.dest_index]       <= WIDTH_BANK'(float_re);
      if (!is_diagonal(float_write.dest_index)) begin
        off_im[off_slot(int'(float_write.dest_index))] <= WIDTH_BANK'(float_im);
      end
      bank_exponent[float_write.dest_index] <= float_exponent;
      bank_zero[float_write.dest_index]     <= float_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_zero <= '1;
      qexp_needed <= '0;
      for (int i = 0; i < 4; i++) begin
        scaled_re[i]       <= '0;
        scaled_im[i]       <= '0;
        scaled_exponent[i] <= '0;
      end
    end else begin
      if (state == STATE_IDLE) begin
        qexp_needed <= '0;
      end
      if (float_valid) begin
        case (float_write.dest)
          DEST_SCALED: begin
            scaled_re[float_write.dest_index[1:0]]       <= float_re;
            scaled_im[float_write.dest_index[1:0]]       <= float_im;
            scaled_exponent[float_write.dest_index[1:0]] <= float_exponent;
            scaled_zero[float_write.dest_index[1:0]]     <= float_zero;
          end
          DEST_RESIDUAL: begin
            if (float_re > 0 && residual_needed > qexp_needed) begin
              qexp_needed <= residual_needed;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Q values
  // ---------------------------------------------------------------------------
  assign q_value = {q_im, q_re};

endmodule
