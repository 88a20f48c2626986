"""Range analysis and error bounds of the fixed-point datapath against its double-precision twin."""

import itertools
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import fmm_model as model  # noqa: E402

ONE = model.ONE

# P2M bound. A rounding is at most 1/2 LSB of Q2.16, and every constant adds the
# error of its code. Term (8,7) sets the figure through the diagonal chain at the
# xy corners, where |u + i v| reaches |kS(m)| 2 sqrt(2). Each diagonal step adds
# sqrt(2)/2 LSB of mac2 rounding and (|kS code - kS| 2 sqrt(2) + sqrt(2)/2) times
# |T(m-1,m-1)| from u and v, and carries the earlier error times |u + i v|, so
# T(7,7) is within 16.33 LSB. The step to (8,7) adds the 1/2 LSB error of A = z/2
# times |T(7,7)| <= 1.149 and 1/2 LSB of rounding (17.41 LSB), and |q| <= 2 with the
# Q16.16 rounding gives 2 x 17.41 + 0.5 = 35.31 LSB. No loop value comes near 2,
# so nothing saturates. Along n the largest |A| and |B| alone would allow 299 LSB,
# so p2m_proof() carries each step error to its term by the rounded recurrence
# itself, cell by cell, and finds no term above term (8,7).
P2M_BOUND_LSB = 36            # per record and component, Q16.16 LSBs
P2M_PROOF_CELLS = (128, 64)   # z in [0, 2], rho^2 in [0, 8]
P2M_HARD_POINTS = [(130542, 121227, -121891), (131022, 126634, -130927)]

M2P_TERM_BOUND = 2.0 ** -13      # per unit of 2^shift (|Re C| + |Im C|)
M2P_ROUNDING_BOUND = 2.0 ** -10  # 90 rounded additions in Q24.16


def corners():
    top = ONE * 2 - 1
    values = [-2 * ONE, -ONE, 0, ONE, top]
    return list(itertools.product(values, repeat=3))


def random_points(rng, count, low=-2.0, high=2.0):
    return [tuple(int(rng.uniform(low, high) * ONE) for _ in range(3)) for _ in range(count)]


def range_analysis(rng):
    """Loop values over the whole P2M domain and the M2P domain (r >= 1) never saturate."""
    failures = 0
    points = corners() + random_points(rng, 3000)
    largest = {"p2m": 0, "m2p": 0}
    for (x, y, z) in points:
        for mode in ("p2m", "m2p"):
            flags = model.Flags()
            values, near = model.harmonic_terms(x, y, z, mode, flags)
            if mode == "m2p" and near:
                continue
            largest[mode] = max([largest[mode]] + [max(abs(re), abs(im)) for re, im in values])
            if flags.saturated:
                failures += 1
                print(f"saturated: {mode} at {(x / ONE, y / ONE, z / ONE)}")
    print(f"largest loop value: P2M {largest['p2m'] / ONE:.4f}, M2P {largest['m2p'] / ONE:.4f} (limit 2.0)")
    return failures


def interval_product(a, b):
    products = (a[0] * b[0], a[0] * b[1], a[1] * b[0], a[1] * b[1])
    return min(products), max(products)


def interval_step(a, previous, b, before):
    """a previous - b before, over intervals."""
    first = interval_product(a, previous)
    second = interval_product(b, before)
    return first[0] - second[1], first[1] - second[0]


def p2m_proof(z_cells=P2M_PROOF_CELLS[0], rho_cells=P2M_PROOF_CELLS[1]):
    """Largest P2M error bound over (z, rho^2) cells covering the domain, in Q16.16 LSBs."""
    exponent = model.EXP_REG
    half = 0.5 / ONE
    worst = (0.0, None)

    # Only z >= 0 is covered, because every interval below mirrors under z -> -z.
    for j in range(rho_cells):
        rho2 = (8.0 * j / rho_cells, 8.0 * (j + 1) / rho_cells)
        rho = math.sqrt(rho2[1])

        # diagonal chain
        diagonal_size = [2.0 ** -exponent[(0, 0)]]
        diagonal_error = [abs(model.SECTORAL[0]["ks_p2m"] / ONE - diagonal_size[0])]
        for m in range(1, model.ORDER + 1):
            exact = -1.0 / (2 * m) * 2.0 ** (exponent[(m - 1, m - 1)] - exponent[(m, m)])
            factor_error = abs(model.SECTORAL[m]["ks_p2m"] / ONE - exact) * rho + math.sqrt(2) * half
            diagonal_error.append((abs(exact) * rho + factor_error) * diagonal_error[-1]
                                  + factor_error * diagonal_size[-1] + math.sqrt(2) * half)
            diagonal_size.append(abs(exact) * rho * diagonal_size[-1])

        for i in range(z_cells):
            z = (2.0 * i / z_cells, 2.0 * (i + 1) / z_cells)
            r2 = (z[0] ** 2 + rho2[0], z[1] ** 2 + rho2[1])
            r2_factor = (r2[0] / 8 - half, r2[1] / 8 + half)
            for m in range(model.ORDER + 1):

                # factors, exact values and step errors along n
                exact_value = {m - 1: (0.0, 0.0), m: (1.0, 1.0)}
                rounded = {}
                step_error = {}
                size = {m - 1: 0.0, m: diagonal_size[m]}
                for n in range(m + 1, model.ORDER + 1):
                    row = model.TABLE[model.TERM_INDEX[(n, m)]]
                    ca = (2 * n - 1) / (n * n - m * m) * 2.0 ** (exponent[(n - 1, m)] - exponent[(n, m)])
                    cb = (8.0 / (n * n - m * m) * 2.0 ** (exponent[(n - 2, m)] - exponent[(n, m)])
                          if n - 2 >= m else 0.0)
                    ca_code = row["ca_p2m"] / ONE
                    cb_code = row["cb_p2m"] / ONE
                    exact_value[n] = interval_step((ca * z[0], ca * z[1]), exact_value[n - 1],
                                                   (cb * r2[0] / 8, cb * r2[1] / 8), exact_value[n - 2])
                    size[n] = diagonal_size[m] * max(-exact_value[n][0], exact_value[n][1])
                    rounded[n] = ((ca_code * z[0] - half, ca_code * z[1] + half),
                                  (cb_code * r2_factor[0] - half, cb_code * r2_factor[1] + half))
                    step_error[n] = ((abs(ca_code - ca) * z[1] + half) * size[n - 1]
                                     + (abs(cb_code - cb) * r2_factor[1] + (cb + 1) * half) * size[n - 2]
                                     + half)

                # errors carried by the rounded recurrence
                error = {n: 0.0 for n in range(m, model.ORDER + 1)}
                for start in range(m, model.ORDER + 1):
                    response = {start - 1: (0.0, 0.0), start: (1.0, 1.0)}
                    for n in range(start + 1, model.ORDER + 1):
                        response[n] = interval_step(rounded[n][0], response[n - 1],
                                                    rounded[n][1], response[n - 2])
                    injected = diagonal_error[m] if start == m else step_error[start]
                    for n in range(start, model.ORDER + 1):
                        error[n] += max(-response[n][0], response[n][1]) * injected

                for n in range(m, model.ORDER + 1):
                    lsb = 2 * error[n] * ONE + 0.5
                    if lsb > worst[0]:
                        worst = (lsb, (n, m))
    return worst


def p2m_error(rng):
    """Each record's contribution against q conj(R) 2^-e in double."""
    worst = (0.0, None)
    points = corners() + random_points(rng, 2000) + P2M_HARD_POINTS
    for (x, y, z) in points:
        flags = model.Flags()
        values, _ = model.harmonic_terms(x, y, z, "p2m", flags)
        for q in (int(rng.uniform(-2, 2) * ONE), model.Q_MIN, model.Q_MAX):
            exact = model.p2m_double(x, y, z, q)
            for k, value in enumerate(values):
                word = model.p2m_update(0, q, value, flags)
                real = model.signed(word, 32)
                imag = model.signed(word >> 32, 32)
                error = max(abs(real - exact[k].real), abs(imag - exact[k].imag))
                if error > worst[0]:
                    worst = (error, (x, y, z, q, k))
    proved, term = p2m_proof()
    print(f"P2M: worst error per record and component {worst[0]:.2f} LSB at (x, y, z, q, term) {worst[1]}")
    print(f"P2M: proved bound {proved:.2f} LSB at term {term} (bound {P2M_BOUND_LSB})")
    return int(worst[0] > P2M_BOUND_LSB) + int(proved > P2M_BOUND_LSB)


def m2p_bound(words, order=8):
    """The error bound of the specification for one set of stored coefficients."""
    total = 0.0
    for k, (n, m) in enumerate(model.TERMS):
        if n > order:
            continue
        size = (abs(model.signed(words[k], 32)) + abs(model.signed(words[k] >> 32, 32))) / ONE
        total += size * 2.0 ** model.TABLE[k]["shift"]
    return M2P_TERM_BOUND * total + M2P_ROUNDING_BOUND


def m2p_error(rng):
    """Potentials of P2M-built expansions against the double evaluation of the same words."""
    failures = 0
    worst_ratio = 0.0
    for trial in range(60):
        engine = model.Engine()
        sources = rng.randint(1, 64)
        for index in range(sources):
            x, y, z = (int(rng.uniform(-1, 1) * ONE) for _ in range(3))
            q = int(rng.uniform(-1, 1) * ONE)
            engine.p2m(model.pack_record(x, y, z, q, leaf=0, index=index))
        words = [engine.word(0, 0, k) for k in range(45)]
        for (x, y, z) in random_points(rng, 40):
            if (x * x + y * y + z * z) < ONE * ONE:
                continue
            potential, _ = engine.m2p(model.pack_record(x, y, z, 0, leaf=0, index=0))
            fixed = model.signed(potential, 40) / ONE
            exact = model.m2p_double(words, x, y, z) / ONE
            bound = m2p_bound(words)
            worst_ratio = max(worst_ratio, abs(fixed - exact) / bound)
            if abs(fixed - exact) > bound:
                failures += 1
                print(f"M2P error {abs(fixed - exact):.3e} over bound {bound:.3e}")
    print(f"M2P: worst error {worst_ratio:.3f} of the bound")
    return failures


def near_and_zero():
    failures = 0
    flags = model.Flags()
    values, near = model.harmonic_terms(0, 0, 0, "p2m", flags)
    if values[0] != (model.SECTORAL[0]["ks_p2m"], 0) or any(v != (0, 0) for v in values[1:]) or flags.saturated:
        failures += 1
        print("P2M at r = 0 is not the single (0,0) term")
    engine = model.Engine()
    engine.p2m(model.pack_record(ONE // 2, 0, 0, ONE, leaf=0, index=0))
    potential, _ = engine.m2p(model.pack_record(0, 0, 0, 0, leaf=0, index=0))
    if potential != 0 or engine.near != 1:
        failures += 1
        print("M2P at r = 0 is not masked")
    return failures


if __name__ == "__main__":
    rng = random.Random(7)
    total = range_analysis(rng) + p2m_error(rng) + m2p_error(rng) + near_and_zero()
    print("MODEL CHECK " + ("PASS" if total == 0 else f"FAIL ({total})"))
    sys.exit(1 if total else 0)
