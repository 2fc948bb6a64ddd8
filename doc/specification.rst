Vitreous-DPD specification
==========================

Vitreous-DPD estimates the predistortion coefficients of 16 transmit branches.
For each branch it captures the branch's reference samples and the shared
feedback receiver's observation, forms 16 complex basis terms for every
sample, folds the rows into a triangular factor with a Givens array, and
solves for the coefficients by back-substitution. The block is one flat level
in ASAP7, clocked at 983.04 MHz, with about 52,000 cells and ten SRAM macros on
an L-shaped outline. Ports, packets and registers are given in
``doc/interface.rst``.

Arithmetic
----------

The result of every step below is defined exactly, and the RTL, the reference
model and the testbench's model must agree bit for bit. All values are two's
complement integers. ``a >> n`` is an arithmetic shift, which rounds toward
minus infinity. ``rnd(a, n)`` is ``(a + 2^(n-1)) >> n``. ``sat(a, n)`` limits
``a`` to the range of an n-bit signed number. ``min`` and ``max`` limit as
usual. Complex values are written as pairs (I, Q) and every operation applies
to each part unless stated.

Basis terms
~~~~~~~~~~~

A capture of length L gives the own samples x(n), the neighbor samples u(n)
and the observation y(n), for n = 0 to L-1, each 16-bit I and Q. Sample n of
the reference capture has index n0 + n, and sample n of the observation
capture has index n0 + OBS_OFFSET + n. For a sample v the helper values are:

* ``p(v) = (vI*vI + vQ*vQ) >> 15``, unsigned, at most 65536,
* ``m(v, q) = ((vI*q) >> 15, (vQ*q) >> 15)`` for an unsigned q,
* ``cube(v) = m(v, p(v))`` and ``fifth(v) = m(cube(v), p(v))``.

Row n is formed for n = 2 to L-1, which gives L-2 rows. Its elements are
``e_t >> 3`` for each part of the terms below, so that every element fits in
18 bits and 510 rows cannot overflow the factor.

.. list-table::
   :header-rows: 1

   * - t
     - Term
     - t
     - Term
   * - 0
     - x(n)
     - 9
     - u(n)
   * - 1
     - x(n-1)
     - 10
     - u(n-1)
   * - 2
     - x(n-2)
     - 11
     - u(n-2)
   * - 3
     - cube(x(n))
     - 12
     - m(u(n), p(x(n)))
   * - 4
     - cube(x(n-1))
     - 13
     - m(x(n), p(u(n)))
   * - 5
     - cube(x(n-2))
     - 14
     - cube(u(n))
   * - 6
     - fifth(x(n))
     - 15
     - m(m(u(n), p(x(n))), p(x(n)))
   * - 7
     - fifth(x(n-1))
     - 16
     - y(n), the target
   * - 8
     - fifth(x(n-2))
     -
     -

Factor update
~~~~~~~~~~~~~

A factor slot holds the real diagonal d(i) for i = 0 to 15 (17-bit unsigned,
1 to 131071), the complex elements r(i,j) for 0 <= i < j <= 16 (18-bit I and
Q), and a reciprocal (y(i), k(i)) for each diagonal element. Column 16 is the
target column. A fold starts with every d(i) equal to DIAG_LOAD and every
r(i,j) equal to zero. Each row x(0..16) is then folded in, step by step:

.. code-block:: text

   for i = 0 to 15:
       (c, s, d(i), y(i), k(i)) = vector(d(i), x(i))
       for j = i+1 to 16:
           r_new = rotate_r(c, s, r(i,j), x(j))
           x(j)  = rotate_x(c, s, r(i,j), x(j))
           r(i,j) = r_new

The value of x(16) after step 15 is the residual and is discarded.

The vectoring ``vector(d, x)`` is:

.. code-block:: text

   S  = d*d + xI*xI + xQ*xQ                 36-bit unsigned, never zero
   k  = (leading zeros of S in 36 bits) >> 1   0 to 17
   m  = S << (2*k)                           2^34 <= m < 2^36
   a  = m >> 28                              64 to 255
   y0 = T(a)
   h  = m >> 18
   t  = (y0*y0) >> 16
   u  = (h*t) >> 18
   y  = (y0*(196608 - u)) >> 17              one Newton step
   c  = min(rnd(d*y, 18 - k), 65536)
   sI = max(min(rnd(xI*y, 18 - k), 65536), -65536)
   sQ = max(min(rnd(xQ*y, 18 - k), 65536), -65536)
   d  = min(rnd(h*y, 16 + k), 131071)

T is a seed table of 1/sqrt, ``T(a) = floor(65536 / sqrt((a + 0.5) / 256) +
0.5)``, evaluated in IEEE double precision. c has 16 fraction bits, so 65536 is
1.0. The pair (y, k) stands for 1/d as ``y * 2^(k - 34)``.

The rotations are:

.. code-block:: text

   rotate_r: rI = sat(rnd(c*rI + sI*xI + sQ*xQ, 16), 18)
             rQ = sat(rnd(c*rQ + sI*xQ - sQ*xI, 16), 18)
   rotate_x: xI = sat(rnd(c*xI - sI*rI + sQ*rQ, 16), 18)
             xQ = sat(rnd(c*xQ - sI*rQ - sQ*rI, 16), 18)

Each uses the old r(i,j) and x(j). Every product is 18 by 18 bits.

Back-substitution
~~~~~~~~~~~~~~~~~

With z(i) = r(i,16), the coefficients c(15) down to c(0) are:

.. code-block:: text

   for i = 15 down to 0:
       acc  = z(i) * 65536 - sum over j = i+1 to 15 of r(i,j) * c(j)
       c(i) = sat(rnd(accI * y(i), 34 - k(i)), 32), and likewise for Q

The complex product is (rI*cI - rQ*cQ, rI*cQ + rQ*cI), and acc is exact (it
needs 55 bits). Each c(i) is 32 bits with 16 fraction bits, and the c(j) used
for later i are these limited values.

Starting every diagonal element at DIAG_LOAD rather than zero keeps a term
that a capture barely excites from taking a large coefficient. With a zero
start, one small nonzero element of a quiet neighbor's term would become the
whole diagonal element, and the target's residual in that row would be
divided by it.
