Arithmetic
==========

The engine takes BF16 inputs and computes in FP32. The reference model
(``model/``) implements every rule below bit for bit, and the testbench
compares the engine's outputs with the model's exactly.

Number formats
--------------

FP32 is IEEE 754 binary32 and BF16 its upper 16 bits. A BF16 value widens
to FP32 by appending 16 zero bits.

Every FP32 operation (add, multiply) works on these rules:

- A subnormal input is read as zero of the same sign.
- The exact result is rounded to a 24-bit significand, to nearest with
  ties to even, as if the exponent range were unbounded.
- A rounded result of magnitude below 2\ :sup:`-126` becomes zero of the
  same sign. One of magnitude 2\ :sup:`128` or more becomes infinity of
  the same sign.
- An exact zero sum is +0, unless both addends are -0.
- A NaN input, infinity minus infinity and zero times infinity give the
  NaN ``0x7FC00000``. Every other case with an infinity follows IEEE 754.

Narrowing FP32 to BF16 rounds the low 16 bits to nearest with ties to
even. A carry out of the significand raises the exponent and may give
infinity. A NaN narrows to ``0x7FC0``, and a subnormal to zero of the
same sign.

Every sum and product in the tables below is one such operation, in the
order written, with parentheses where the order matters.

Operations of a pass
--------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - convolution, channel c
     - ``v = ((((bias + w0*u0) + w1*u1) + w2*u2) + w3*u3)``, then
       ``out = bf16(silu(v))``
   * - decay, head h
     - ``a = exp(step * A)``
   * - step-scaled input, row p
     - ``sx = step * x[p]``
   * - state update
     - ``h' = (a*h) + (sx*B[n])``
   * - output accumulation
     - ``y = 0``, then ``y = y + (C[n]*h')`` for n from 0 to 63 in order
   * - gate
     - ``out = bf16((y + (D*x[p])) * silu(z[p]))``

``u0`` to ``u2`` are history taps 0 to 2 and ``u3`` the token's own input.
x, B and C are the convolution outputs (BF16), z and step come from the
token packet (BF16), A and D are FP32 parameters. Every BF16 operand is
widened to FP32 first.

exp
---

``exp(u)`` is computed as a power of two, with a table for the fraction.

1. ``w = u * 0x3FB8AA3B`` (log2 e in FP32, one FP32 multiply).
2. A NaN ``w`` gives NaN. ``w >= 128`` gives +infinity. ``w < -126`` gives
   +0.
3. Otherwise ``k = floor(w)`` and ``F = floor((w - k) * 2^23)``, both
   exact. ``F`` has 23 bits.
4. ``i = F >> 17`` and ``r = F mod 2^17``.
   ``P = T[i] + floor((T[i+1] - T[i]) * r / 2^17)``.
5. The result has sign 0, biased exponent ``k + 127`` and significand
   ``P`` (``2^23 <= P < 2^24``).

``T[i] = floor(2^(i/64) * 2^23 + 0.5)`` for ``i`` from 0 to 64, evaluated in
IEEE double precision. For results of 2\ :sup:`-126` or more the relative
error against the exact exponential is below 3e-5.

silu
----

``silu(v) = v * s``, where ``s`` approximates the logistic function.

1. A NaN ``v`` gives NaN. ``v >= 8`` gives ``v`` itself, infinity included.
   ``v <= -8`` gives -0.
2. Otherwise ``D = floor(|v| * 2^20)`` (exact, below 2\ :sup:`23`),
   ``i = D >> 16`` and ``r = D mod 2^16``.
   ``P = G[i] + floor((G[i+1] - G[i]) * r / 2^16)``.
3. ``s = P / 2^24`` for ``v >= 0`` and ``s = (2^24 - P) / 2^24`` for
   ``v < 0``. Either is exact in FP32.
4. The result is the FP32 product ``v * s``.

``G[i] = floor(2^24 / (1 + e^(-i/16)) + 0.5)`` for ``i`` from 0 to 128,
evaluated in IEEE double precision. The logistic value ``s`` is within
5e-5 of the exact one for ``|v| < 8``, so ``silu`` is within
``5e-5 |v|`` plus half an FP32 unit. Beyond the clamps the error is at
most ``3.4e-4 |v|`` above and 2.7e-3 below.
