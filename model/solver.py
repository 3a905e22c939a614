# ----------------------------------------------------------------------------
# solver.py  Q = Cl^H (Cl Cl^H + eps I)^-1 with slot exponent
# ----------------------------------------------------------------------------

from arith import ZERO, cconj, cmul, cround, csat

ROWS = 4
COLUMNS = 32
MANTISSA_LIMIT = 1 << 23
WINDOW = 56


# ----------------------------------------------------------------------------
# Floating values: complex 24-bit mantissa, one exponent
# ----------------------------------------------------------------------------

def normalize(value, exponent):
    largest = max(abs(value[0]), abs(value[1]))
    if largest == 0:
        return (ZERO, 0)
    shift = largest.bit_length() - 23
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
        tops.append(addend[1] + 24)
    if product != ZERO:
        tops.append(product_exponent + 48)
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
    remainder = 1 << 21
    quotient = 0
    for bit in range(23, -1, -1):
        remainder = 2 * remainder
        if remainder >= mantissa:
            remainder -= mantissa
            quotient += 1 << bit
    if quotient == MANTISSA_LIMIT:
        return ((quotient >> 1, 0), -45 - exponent + 1)
    return ((quotient, 0), -45 - exponent)


# ----------------------------------------------------------------------------
# Gram matrix, sweep and Q
# ----------------------------------------------------------------------------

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


def sweep(matrix):
    """Return -A^-1 as floats (upper triangle), or None for a pivot <= 0."""
    for k in range(ROWS):
        pivot = matrix[k][k]
        if pivot[0][0] <= 0:
            return None
        inverse = reciprocal(pivot)
        others = [i for i in range(ROWS) if i != k]
        column = {i: element(matrix, i, k) for i in others}
        scaled = {i: float_multiply(column[i], inverse) for i in others}

        result = [row[:] for row in matrix]
        for i in others:
            for j in others:
                if j >= i:
                    result[i][j] = float_multiply_add(
                        matrix[i][j], scaled[i], float_conj(column[j]), -1, real=(i == j))
        for i in others:
            if i < k:
                result[i][k] = scaled[i]
            else:
                result[k][i] = float_conj(scaled[i])
        result[k][k] = ((-inverse[0][0], 0), inverse[1])
        matrix = result
    return matrix


def zero_result(reason):
    return [[ZERO] * ROWS for _ in range(COLUMNS)], 0, {"special": reason}


def solve(coef_c, epsilon):
    upper, raw_max = gram(coef_c, epsilon)
    if raw_max == 0:
        return zero_result("zero")

    matrix = [[normalize(upper[a][b], 0) if b >= a else (ZERO, 0) for b in range(ROWS)]
              for a in range(ROWS)]
    inverse = sweep(matrix)
    if inverse is None or any(inverse[i][i][0][0] >= 0 for i in range(ROWS)):
        return zero_result("singular")

    # column energies of Q: Ginv[i][i] - eps * sum_a |Ginv[a][i]|^2
    epsilon_float = normalize((epsilon, 0), 0)
    energies = []
    qexp = 0
    for i in range(ROWS):
        squares = (ZERO, 0)
        for a in range(ROWS):
            entry = element(inverse, a, i)
            squares = float_multiply_add(squares, entry, float_conj(entry), 1, real=True)
        diagonal = inverse[i][i]
        negated = ((-diagonal[0][0], 0), diagonal[1])
        energy = float_multiply_add(negated, squares, epsilon_float, -1, real=True)
        energies.append(energy)
        if energy[0][0] > 0:
            needed = -(-(energy[0][0].bit_length() + energy[1] + 30) // 2)
            qexp = max(qexp, needed)
    qexp = min(qexp, 14)

    block_exponent = []
    block = [[ZERO] * ROWS for _ in range(ROWS)]
    for i in range(ROWS):
        entries = [element(inverse, a, i) for a in range(ROWS)]
        top = max(entry[1] for entry in entries if not is_zero(entry))
        block_exponent.append(top)
        for a in range(ROWS):
            block[a][i] = cround(entries[a][0], top - entries[a][1]) if not is_zero(entries[a]) else ZERO

    coef_q = []
    for k in range(COLUMNS):
        row = []
        for i in range(ROWS):
            total_i = 0
            total_q = 0
            for a in range(ROWS):
                product = cmul(cconj(coef_c[a][k]), block[a][i])
                total_i -= product[0]
                total_q -= product[1]
            shift = qexp - 30 - block_exponent[i]
            row.append(csat(cround((total_i, total_q), shift), 16))
        coef_q.append(row)
    trace = {"special": None, "gram": upper, "normalized": matrix, "inverse": inverse,
             "energies": energies, "block": block, "block_exponent": block_exponent}
    return coef_q, qexp, trace
