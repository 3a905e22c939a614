# ----------------------------------------------------------------------------
# precoder.py  Lane precoder y = x - Q(Cx)
# ----------------------------------------------------------------------------

from arith import cround, csat, csub, dot

ROWS = 4
COLUMNS = 32


def precode(x, coef_c, coef_q, qexp, probe=False, enable=True):
    if probe or not enable:
        return list(x)

    z = []
    for i in range(ROWS):
        z.append(csat(cround(dot(coef_c[i], x), 15), 16))

    y = []
    for k in range(COLUMNS):
        total = dot(coef_q[k], z)
        y.append(csat(csub(x[k], cround(total, 15 - qexp)), 16))
    return y
