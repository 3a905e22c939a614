# ----------------------------------------------------------------------------
# rls.py  Recursive least-squares update of one subband
# ----------------------------------------------------------------------------

from arith import (ZERO, cconj, cclips, cmul, cround, csat, csat_symmetric, dot,
                   round_shift)

ROWS = 4
COLUMNS = 32


def lane_c(full_c):
    return [[csat(cround(value, 15), 16) for value in row] for row in full_c]


def reciprocal(denominator):
    length = denominator.bit_length()
    if length >= 24:
        divisor = denominator >> (length - 24)
    else:
        divisor = denominator << (24 - length)

    remainder = 1 << 22
    quotient = 0
    for bit in range(15, -1, -1):
        remainder = 2 * remainder
        if remainder >= divisor:
            remainder -= divisor
            quotient += 1 << bit
    return length, min(quotient, 32767)


class RlsState:
    def __init__(self, settings):
        self.settings = settings
        self.reset()

    def reset(self):
        init = self.settings.p_init
        self.p_mantissa = [[(init, 0) if i == j else ZERO for j in range(COLUMNS)]
                           for i in range(COLUMNS)]
        self.p_exponent = 0
        self.diagonal_max = init
        self.full_c = [[ZERO] * COLUMNS for _ in range(ROWS)]
        self.updates = 0
        self.saturations = 0

    def lane_c(self):
        return lane_c(self.full_c)

    def update(self, probe, observation):
        settings = self.settings
        lambda_inv = (settings.lambda_inv_q14, 0)
        saturated = False
        trace = {"pexp_before": self.p_exponent, "dmax_before": self.diagonal_max}

        # u = P p
        u = []
        for i in range(COLUMNS):
            value = cround(dot(self.p_mantissa[i], probe), 16)
            saturated |= cclips(value, 16)
            u.append(csat(value, 16))

        # denominator and reciprocal
        s_real = dot(u, probe, conj_b=True)[0]
        denominator = s_real + (settings.lambda_q15 << (14 + self.p_exponent))
        if denominator < (1 << 20):
            denominator = 1 << 20
            saturated = True
        length, recip = reciprocal(denominator)

        # gain k and v = u / lambda
        k = []
        v = []
        for j in range(COLUMNS):
            value = cround(cmul(u[j], (recip, 0)), length - 16)
            saturated |= cclips(value, 16)
            k.append(csat(value, 16))
            value = cround(cmul(u[j], lambda_inv), 14)
            saturated |= cclips(value, 16)
            v.append(csat(value, 16))

        # error e = r - Cl p
        coef = self.lane_c()
        e = []
        for i in range(ROWS):
            total = dot(coef[i], probe)
            value = cround(((observation[i][0] << 15) - total[0],
                            (observation[i][1] << 15) - total[1]), 15)
            saturated |= cclips(value, 16)
            e.append(csat(value, 16))

        # C += e k^H
        for i in range(ROWS):
            row = self.full_c[i]
            for j in range(COLUMNS):
                product = cmul(e[i], cconj(k[j]))
                value = (row[j][0] + product[0], row[j][1] + product[1])
                saturated |= cclips(value, 32)
                row[j] = csat(value, 32)

        # exponent and shift of the P chain
        ceiling = settings.p_ceiling
        predicted = round_shift(self.diagonal_max * settings.lambda_inv_q14, 14)
        exponent = self.p_exponent
        if predicted > ceiling:
            shift = 15
            if exponent > 0:
                exponent -= 1
            else:
                saturated = True
        elif 4 * predicted <= ceiling and exponent < 15:
            shift = 13
            exponent += 1
        else:
            shift = 14

        # P = (P - k u^H) / lambda, upper triangle
        old = self.p_mantissa
        new = [[ZERO] * COLUMNS for _ in range(COLUMNS)]
        for i in range(COLUMNS):
            for j in range(i, COLUMNS):
                first = cmul(old[i][j], lambda_inv)
                second = cmul(k[i], cconj(v[j]))
                total = (first[0] - second[0], first[1] - second[1])
                if i == j:
                    value = round_shift(total[0], shift)
                    clipped = min(max(value, 0), 32767)
                    saturated |= clipped != value
                    new[i][i] = (clipped, 0)
                else:
                    value = cround(total, shift)
                    clipped = csat_symmetric(value, 16)
                    saturated |= clipped != value
                    value = clipped
                    new[i][j] = value
                    new[j][i] = cconj(value)
        self.p_mantissa = new
        self.p_exponent = exponent
        self.diagonal_max = max(new[i][i][0] for i in range(COLUMNS))

        self.updates += 1
        if saturated:
            self.saturations += 1
        trace.update(u=u, s=s_real, denominator=denominator, length=length,
                     reciprocal=recip, k=k, v=v, e=e, shift=shift,
                     pexp_after=exponent, dmax_after=self.diagonal_max,
                     saturated=saturated)
        return trace
