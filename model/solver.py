# ----------------------------------------------------------------------------
# solver.py  Q = Cl^H (Cl Cl^H + eps I)^-1 from a factored Gram matrix
# ----------------------------------------------------------------------------

from arith import ZERO, cconj, cmul, cround, csat

ROWS = 4
COLUMNS = 32
MANTISSA_BITS = 48
MANTISSA_LIMIT = 1 << (MANTISSA_BITS - 1)
WINDOW = 2 * MANTISSA_BITS + 8


# ----------------------------------------------------------------------------
# Floating values: complex 48-bit mantissa, one exponent
# ----------------------------------------------------------------------------

def normalize(value, exponent):
    largest = max(abs(value[0]), abs(value[1]))
    if largest == 0:
        return (ZERO, 0)
    shift = largest.bit_length() - (MANTISSA_BITS - 1)
    mantissa = cround(value, shift)
    if max(abs(mantissa[0]), abs(mantissa[1])) >= MANTISSA_LIMIT:
        shift += 1
        mantissa = cround(value, shift)
    return (mantissa, exponent + shift)


def is_zero(number):
    return number[0] == ZERO


def float_conj(number):
    return (cconj(number[0]), number[1])


def float_multiply(first, second):
    return normalize(cmul(first[0], second[0]), first[1] + second[1])


def align(value, shift):
    if shift >= 0:
        return (value[0] << shift, value[1] << shift)
    return (value[0] >> -shift, value[1] >> -shift)


def float_multiply_add(addend, first, second, sign, real=False):
    product = cmul(first[0], second[0])
    if sign < 0:
        product = (-product[0], -product[1])
    product_exponent = first[1] + second[1]
    tops = []
    if not is_zero(addend):
        tops.append(addend[1] + MANTISSA_BITS)
    if product != ZERO:
        tops.append(product_exponent + 2 * MANTISSA_BITS)
    if not tops:
        return (ZERO, 0)
    low = max(tops) - WINDOW
    left = align(addend[0], addend[1] - low) if not is_zero(addend) else ZERO
    right = align(product, product_exponent - low) if product != ZERO else ZERO
    total = (left[0] + right[0], left[1] + right[1])
    if real:
        total = (total[0], 0)
    return normalize(total, low)


def reciprocal(pivot):
    mantissa = pivot[0][0]
    exponent = pivot[1]
    remainder = 1 << (MANTISSA_BITS - 3)
    quotient = 0
    for bit in range(MANTISSA_BITS - 1, -1, -1):
        remainder = 2 * remainder
        if remainder >= mantissa:
            remainder -= mantissa
            quotient += 1 << bit
    if quotient == MANTISSA_LIMIT:
        return ((quotient >> 1, 0), -(2 * MANTISSA_BITS - 3) - exponent + 1)
    return ((quotient, 0), -(2 * MANTISSA_BITS - 3) - exponent)


# ----------------------------------------------------------------------------
# Gram matrix and its factors
# ----------------------------------------------------------------------------

ONE = ((1 << (MANTISSA_BITS - 2), 0), -(MANTISSA_BITS - 2))
BLOCK_BITS = 26


def element(matrix, row, column):
    if row <= column:
        return matrix[row][column]
    return float_conj(matrix[column][row])


def gram(coef_c, epsilon):
    upper = [[ZERO] * ROWS for _ in range(ROWS)]
    for a in range(ROWS):
        for b in range(a, ROWS):
            total_i = 0
            total_q = 0
            for first, second in zip(coef_c[a], coef_c[b]):
                total_i += first[0] * second[0] + first[1] * second[1]
                total_q += first[1] * second[0] - first[0] * second[1]
            upper[a][b] = (total_i, total_q)
    raw_max = max(upper[a][a][0] for a in range(ROWS))
    for a in range(ROWS):
        upper[a][a] = (upper[a][a][0] + epsilon, 0)
    return upper, raw_max


def factor(matrix):
    """G = U^H D U in place: U above the diagonal, 1/d on it. None for a pivot <= 0."""
    matrix = [row[:] for row in matrix]
    for k in range(ROWS):
        pivot = matrix[k][k]
        if pivot[0][0] <= 0:
            return None
        inverse = reciprocal(pivot)
        scaled = {i: float_multiply(matrix[k][i], inverse) for i in range(k + 1, ROWS)}
        for i in range(k + 1, ROWS):
            for j in range(i, ROWS):
                matrix[i][j] = float_multiply_add(
                    matrix[i][j], float_conj(scaled[i]), matrix[k][j], -1, real=(i == j))
        for i in range(k + 1, ROWS):
            matrix[k][i] = scaled[i]
        matrix[k][k] = inverse
    return matrix


def invert_unit_upper(matrix):
    """V = U^-1 in place of U, columns 3, 2, 1, each from the diagonal up."""
    matrix = [row[:] for row in matrix]
    for j in range(ROWS - 1, 0, -1):
        for i in range(j - 1, -1, -1):
            total = (ZERO, 0)
            for m in range(i + 1, j + 1):
                below = ONE if m == j else matrix[m][j]
                total = float_multiply_add(total, matrix[i][m], below, -1)
            matrix[i][j] = total
    return matrix


def align_group(entries):
    """Integer mantissas of floats at the largest exponent among the nonzero ones."""
    live = [entry for entry in entries if not is_zero(entry)]
    if not live:
        return [ZERO] * len(entries), 0
    top = max(entry[1] for entry in live)
    return [cround(entry[0], top - entry[1]) if not is_zero(entry) else ZERO
            for entry in entries], top


# ----------------------------------------------------------------------------
# Q, one tone column at a time
# ----------------------------------------------------------------------------

def block_round(values, exponents):
    """Exact integers at their exponents, rounded to 26-bit mantissas at one exponent."""
    tops = [abs_bits(value) + exponent for value, exponent in zip(values, exponents)
            if value != ZERO]
    if not tops:
        return [ZERO] * len(values), 0
    block = max(tops) - (BLOCK_BITS - 1)
    return [csat(cround(value, block - exponent), BLOCK_BITS)
            for value, exponent in zip(values, exponents)], block


def abs_bits(value):
    return max(abs(value[0]), abs(value[1])).bit_length()


def column_values(coef_c, k, columns, rows):
    t_block, t_exponent = columns
    v_block, v_exponent = rows
    z = []
    for j in range(ROWS):
        total_i = 0
        total_q = 0
        for a in range(j + 1):
            product = cmul(cconj(coef_c[a][k]), t_block[a][j])
            total_i += product[0]
            total_q += product[1]
        z.append((total_i, total_q))
    z_block, z_exponent = block_round(z, t_exponent)
    values = []
    for i in range(ROWS):
        total_i = 0
        total_q = 0
        for j in range(i, ROWS):
            product = cmul(z_block[j], cconj(v_block[i][j]))
            total_i += product[0]
            total_q += product[1]
        values.append(((total_i, total_q), z_exponent + v_exponent[i]))
    return values


def zero_result(reason):
    return [[ZERO] * ROWS for _ in range(COLUMNS)], 0, {"special": reason}


def solve(coef_c, epsilon):
    upper, raw_max = gram(coef_c, epsilon)
    if raw_max == 0:
        return zero_result("zero")

    matrix = [[normalize(upper[a][b], 0) if b >= a else (ZERO, 0) for b in range(ROWS)]
              for a in range(ROWS)]
    factors = factor(matrix)
    if factors is None:
        return zero_result("singular")
    inverse = invert_unit_upper(factors)

    # T = V D^-1 by columns, V by rows
    t_columns = []
    t_exponent = []
    for j in range(ROWS):
        entries = [float_multiply(inverse[a][j], factors[j][j]) if a < j else factors[j][j]
                   for a in range(j + 1)]
        aligned, top = align_group(entries)
        t_columns.append(aligned + [ZERO] * (ROWS - j - 1))
        t_exponent.append(top)
    t_block = [[t_columns[j][a] for j in range(ROWS)] for a in range(ROWS)]
    v_block = []
    v_exponent = []
    for i in range(ROWS):
        entries = [ONE] + [inverse[i][j] for j in range(i + 1, ROWS)]
        aligned, top = align_group(entries)
        v_block.append([ZERO] * i + aligned)
        v_exponent.append(top)
    columns = (t_block, t_exponent)
    rows = (v_block, v_exponent)

    # First run: the exponent of the largest Q value
    qexp = 0
    for k in range(COLUMNS):
        for value, exponent in column_values(coef_c, k, columns, rows):
            if value != ZERO:
                qexp = max(qexp, abs_bits(value) + exponent + 15)
    qexp = min(qexp, 14)

    # Second run: Q rounded into the lane format
    coef_q = []
    for k in range(COLUMNS):
        coef_q.append([csat(cround(value, qexp - 30 - exponent), 16)
                       for value, exponent in column_values(coef_c, k, columns, rows)])
    trace = {"special": None, "gram": upper, "normalized": matrix, "factors": factors,
             "inverse": inverse, "t_block": t_block, "t_exponent": t_exponent,
             "v_block": v_block, "v_exponent": v_exponent}
    return coef_q, qexp, trace
