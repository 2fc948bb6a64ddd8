#!/usr/bin/env python3
"""Fixed-point factor against floating-point QR"""

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dpd_arith
import make_cases

# Error bounds. Every r(i,j) and x(j) is rounded to an integer at each
# rotation, which adds about 0.3 LSB rms per element and row. On 62 rows that
# is about 40 LSB over the whole factor, against a factor norm near 5e4 LSB
# when every column is well excited (amplitudes spread over the full scale),
# so the factor bound of 5e-3 keeps a margin of about three over the worst
# seen. The fit error ||R (c - c_float)|| / ||R c_float|| is of the same order
# as the factor error, and 1.5e-2 holds for every case that does not saturate.
# The coefficients themselves can move by the factor error times the
# condition number of R (50 to 100 on the excited cases, far more on the
# Gaussian ones, whose cube and fifth-order columns are only a few LSB after
# the scaling). That first-order bound is too loose to use, so 3e-2 is taken,
# about 2.5 times the worst error seen. A wrong rotation sign gives errors
# near 1 on every measure, and a seed table 1% too large is caught by the
# factor bound because the shrinking diagonal compounds over the rows.
FACTOR_BOUND = 5e-3
COEFFICIENT_BOUND = 3e-2
FIT_BOUND = 1.5e-2


def float_factor(rows, diag_load):
    start = numpy.zeros((16, 17), dtype=complex)
    start[:, :16] = diag_load * numpy.eye(16)
    stacked = numpy.vstack([start, numpy.array([[complex(*e) for e in row] for row in rows])])
    r = numpy.linalg.qr(stacked, mode='r')[:16]

    # Rotate each row of R so that its diagonal is real and positive
    phase = numpy.diag(r) / numpy.abs(numpy.diag(r))
    return r / phase[:, None]


def fixed_factor(slot):
    r = numpy.zeros((16, 17), dtype=complex)
    for i in range(16):
        r[i, i] = slot['d'][i]
        for j in range(i + 1, 17):
            r[i, j] = complex(*slot['r'][(i, j)])
    return r


def relative(error, reference):
    return numpy.linalg.norm(error) / numpy.linalg.norm(reference)


def compare(own, neighbor, obs, diag_load):
    rows = dpd_arith.basis_rows(own, neighbor, obs)
    slot = dpd_arith.fold(rows, diag_load)
    values = dpd_arith.back_substitute(slot)

    reference = float_factor(rows, diag_load)
    reference_values = numpy.linalg.solve(reference[:, :16], reference[:, 16])
    fixed_values = numpy.array([complex(*v) for v in values]) / 65536.0

    factor_error = relative(fixed_factor(slot) - reference, reference)
    value_error = relative(fixed_values - reference_values, reference_values)
    fit_error = relative(reference[:, :16] @ (fixed_values - reference_values),
                         reference[:, :16] @ reference_values)
    return factor_error, value_error, fit_error


def verdict(comparison, factor_error, value_error, fit_error):
    if comparison == 'none':
        return 'reported only'
    good = fit_error <= FIT_BOUND
    if comparison == 'excited':
        good = good and factor_error <= FACTOR_BOUND and value_error <= COEFFICIENT_BOUND
    elif comparison != 'fit':
        raise ValueError('unknown comparison %r' % comparison)
    return 'pass' if good else 'FAIL'


def run(directory):
    cases = make_cases.load_list(directory)
    if not cases:
        print('FAIL: no cases in %s' % directory)
        return 1

    failures = 0
    print('%-22s %8s %9s %12s %9s  %s' % ('case', 'check', 'factor', 'coefficients', 'fit', 'result'))
    for name, length, diag_load, comparison in cases:
        own, neighbor, obs = make_cases.load_samples(directory, name)
        errors = compare(own, neighbor, obs, diag_load)
        result = verdict(comparison, *errors)
        failures += result == 'FAIL'
        print('%-22s %8s %9.2e %12.2e %9.2e  %s' % ((name, comparison) + errors + (result,)))

    print('bounds: factor %g, coefficients %g, fit %g'
          % (FACTOR_BOUND, COEFFICIENT_BOUND, FIT_BOUND))
    compared = sum(case[3] != 'none' for case in cases)
    print('%d of %d cases compared, %d failed' % (compared, len(cases), failures))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--cases', default=make_cases.DEFAULT_OUTPUT, help='case directory')
    arguments = parser.parse_args()
    return 1 if run(arguments.cases) else 0


if __name__ == '__main__':
    sys.exit(main())
