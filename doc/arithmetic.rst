Arithmetic of fmm_engine
========================

Every lane computes the 45 solid harmonics of degree 0 to 8 of each record
and either adds them into a leaf's expansion (P2M) or evaluates an expansion
with them (M2P). The datapath is bit-exact to the reference model
(``model/fmm_model.py``), which is the normative form of every operation
below. ``model/check_model.py`` runs the range analysis and the error bounds
given here.

Harmonics
---------

With ``r^2 = x^2 + y^2 + z^2`` and ``P_n^m`` the associated Legendre
functions, the lanes use the regular and irregular solid harmonics

- ``R_n^m = r^n P_n^m(cos theta) e^(i m phi) / (n+m)!``
- ``I_n^m = (n-m)! P_n^m(cos theta) e^(i m phi) / r^(n+1)``

for ``0 <= m <= n <= 8``. A leaf's expansion is ``M_n^m = sum q conj(R_n^m)``
over its records, and the potential at a point is
``sum_n ( Re(M_n^0 I_n^0) + 2 sum_(m>0) Re(M_n^m I_n^m) )``.

Both kinds follow a three-term recurrence along the degree, started from the
diagonal term of each order:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - P2M (regular)
     - M2P (irregular)
   * - diagonal
     - ``R_m^m = -(x + i y) / (2m) R_(m-1)^(m-1)``, ``R_0^0 = 1``
     - ``I_m^m = -(2m-1) (x + i y) / r^2 I_(m-1)^(m-1)``, ``I_0^0 = 1/r``
   * - along n
     - ``R_n^m = (2n-1)/(n^2-m^2) z R_(n-1)^m - 1/(n^2-m^2) r^2 R_(n-2)^m``
     - ``I_n^m = (2n-1) z/r^2 I_(n-1)^m - ((n-1)^2-m^2) / r^2 I_(n-2)^m``

Terms are produced in chain order: m = 0 with n = 0 to 8, then m = 1 with
n = 1 to 8, and so on up to m = 8, n = 8. The position ``k`` (0 to 44) of a
term in this order is its word index in the expansion slot.

Scaling
-------

Each term is held scaled by a power of two, ``T_R = R / 2^eR`` and
``T_I = I / 2^eI``, with the exponents per term in the table at the end. They
are the smallest that keep every loop value within +/-1 over the input domain
(with a 10% guard on the sampled maximum) and every constant, and every
constant times its operand, below 2 in magnitude. The recurrence constants
absorb the exponents:

- P2M: ``cA = (2n-1)/(n^2-m^2) 2^(eR(n-1,m) - eR(n,m))`` and
  ``cB = 8/(n^2-m^2) 2^(eR(n-2,m) - eR(n,m))``, with operands ``z' = z`` and
  ``r2' = r^2/8``.
- M2P: ``cA = (2n-1) 2^(eI(n-1,m) - eI(n,m))`` and
  ``cB = ((n-1)^2-m^2) 2^(eI(n-2,m) - eI(n,m))``, with ``z' = z/r^2`` and
  ``r2' = 1/r^2``.
- Diagonal: ``kS(m) = -1/(2m) 2^(eR(m-1,m-1) - eR(m,m))`` (P2M) and
  ``-(2m-1) 2^(eI(m-1,m-1) - eI(m,m))`` (M2P). ``kS(0)`` is ``2^-eR(0,0)`` or
  ``2^-eI(0,0)``.

A stored coefficient word holds ``C = M / 2^eR`` per term, so P2M adds
``q conj(T_R)`` without a shift. M2P weights each term by
``2^shift``, with ``shift = eR + eI + (1 if m > 0)``, which restores the true
scale and the factor 2 of the orders above zero.

Formats and operations
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Quantity
     - Format
     - Notes
   * - x, y, z, q, loop values, constants
     - Q2.16
     - signed 18 bits
   * - ``rsq``
     - U4.16
     - unsigned 20 bits, at most 12.0
   * - coefficient components
     - Q16.16
     - signed 32 bits
   * - potential
     - Q24.16
     - signed 40 bits

All shifts below are arithmetic (floor), and "saturate" clamps to the
format's range and marks the record as saturated.

- ``mul(a, b)``: the 36-bit product plus 2^15, bits 33 to 16, saturated to
  Q2.16. This is the 2:16 rescaling of *Backpropagation Learning of a
  Self-Adjusting Neural Network in an FPGA for Servo-Motor Control*, Chapter
  IV, section 4.1, with rounding added.
- ``mac2(a, b, c, d)``: ``a b - c d`` exact, then rounded and saturated as
  ``mul``. ``mac2p`` is the same with ``a b + c d``.

Setup unit
~~~~~~~~~~

1. ``s = x^2 + y^2 + z^2`` exactly, ``rsq = (s + 2^15) >> 16``.
2. P2M: ``z' = z``, ``r2' = (s + 2^18) >> 19``, ``X = x``, ``Y = y``,
   ``T(0,0) = (kS_P2M(0), 0)``.
3. M2P: a record with ``rsq < 1.0`` lies inside the smallest radius and is
   masked (below). Otherwise the seed ``u`` is ``RSQRT_SEED[rsq[19:14]]``,
   followed by three Newton-Raphson steps, each
   ``t = mul(u, u)``, ``p = sat((rsq t + 2^15) >> 16)``,
   ``c = (3.0 - p + 2^-16) >> 1`` (in Q2.16 codes,
   ``(196608 - p + 1) >> 1``), ``u = mul(u, c)``. Then
   ``w = mul(u, u)`` (1/r^2), ``X = mul(x, w)``, ``Y = mul(y, w)``,
   ``z' = mul(z, w)``, ``r2' = w`` and ``T(0,0) = (mul(u, kS_M2P(0)), 0)``.
4. For m = 1 to 8: ``u_m = mul(kS(m), X)``, ``v_m = mul(kS(m), Y)``,
   ``T(m,m).re = mac2(u_m, T(m-1,m-1).re, v_m, T(m-1,m-1).im)`` and
   ``T(m,m).im = mac2p(u_m, T(m-1,m-1).im, v_m, T(m-1,m-1).re)``.

Factor unit and recurrence
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each term with n > m and each particle, ``A = mul(cA(k), z')`` and
``B = mul(cB(k), r2')``. The loop then computes, for the real and the
imaginary chain alike,
``T(n,m) = mac2(A, T(n-1,m), B, T(n-2,m))`` with ``T(m-1,m) = 0``. A term
with n = m takes the diagonal value from the setup unit instead.

MAC stage
~~~~~~~~~

P2M, for every term with ``n <= order``, read-modify-write of the record's
word:

- ``real = sat32(real + ((q T.re + 2^15) >> 16))``
- ``imag = sat32(imag - ((q T.im + 2^15) >> 16))``

Particle a is applied before particle b. When both belong to the same leaf,
b adds to a's result.

M2P, for every term with ``n <= order``, with the 50-bit products
``C.re T.re`` and ``C.im T.im`` and the term's ``shift``:

- ``add(P) = (P 2^shift + 2^15) >> 16``
- ``acc = sat40(acc + add(C.re T.re))``, then
  ``acc = sat40(acc - add(C.im T.im))``

starting from ``acc = 0``. The potential is ``acc`` after the last term.

Input domain and special cases
------------------------------

Coordinates and charges cover the whole Q2.16 range (+/-2), so ``r^2`` reaches
12. P2M serves every point of the domain. At ``r = 0`` only the term
(0,0) is nonzero and it equals ``q kS_P2M(0)``.

M2P serves ``r^2 >= 1.0`` (r at least 1 in the prescaled units). A record with
``rsq < 1.0``, ``r = 0`` included, is masked: its potential is sent as exactly
zero, the ``near`` status bit is set, and nothing saturates. Note that
``rsq`` is rounded, so the boundary is ``s >= 2^32 - 2^15``.

Range analysis over both domains (the 729 points of a 9-level grid per axis,
the corners included, and 3,000 random points) finds no saturated loop value.
The largest loop value is 0.81 in P2M and 0.82 in M2P, against the format's
limit of 2. Coefficients and potentials saturate only when many large
contributions add up, and the ``SATURATIONS`` counter records it.

Error bounds
------------

The bounds compare the engine with a double-precision evaluation of the same
scaled quantities.

- P2M: each record changes each coefficient component by at most 36 LSB of
  Q16.16 away from ``q conj(R_n^m) 2^-eR``. The bound holds over the whole
  input domain. It follows from the error of every rounding and constant code
  as the recurrence carries it, and is set by term (8,7), whose diagonal chain
  gives 35.3 LSB at the corners of the xy square. The worst case found by
  search is 19.4 LSB, in term (8,7) at x = 131022, y = 126634, z = -130927
  and q = 131071 (Q2.16 codes).
- M2P: for stored words ``C_k``, the potential differs from the
  double-precision ``sum w Re(C_k 2^eR I_n^m)`` by at most
  ``2^-13 sum_k 2^shift_k (|Re C_k| + |Im C_k|) + 2^-10``, with the sum over
  the terms of degree up to ``order``. The first part covers at most 8 LSB of
  error in each loop value, the second the 90 rounded additions (worst seen
  4.6% of the bound, for expansions of up to 64 records inside the unit
  cube evaluated at r of at least 1).

Constants
---------

.. include:: constants.inc
