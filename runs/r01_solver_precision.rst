r01: solver precision
=====================

The first solver text kept ``L`` in Q16. The model's self-test
(``python3 model/selftest.py``) compares the fixed-point predictions with a
floating-point least-squares solution of the same regularized system, on 100
picture blocks and 100 random-content blocks.

With Q16 the gradient model was far off on ordinary content::

    model 2: 22 of 35 blocks are more than 4 LSB off
    (12,4) 16x16 m2 g1: 12 LSB,  (0,8) 16x16 m2 g2: 18 LSB

The cause is the bias row: ``y[0]`` is about 1.6e8, so the rounding of
``L[Y][0]`` to 2^-16 alone puts about 1,200 units of error into ``y[Y]``,
whose pivot is only about 7e4. In one 32 x 32 block the Y coefficient came out
as 261 (Q16) against about -9,257 from the floating-point solution.

We widened ``L`` and the accumulations of ``E``, ``d``, ``y`` and ``x`` to 20
fraction bits; ``w`` and the coefficients keep their formats. The same
self-test then read::

    picture content against float on the terms left after zero pivots:
      model 0 worst 1 LSB, model 1 worst 2 LSB, model 2 worst 4 LSB
    random content: worst 4 LSB, 0.02% of samples more than 1 LSB off

================  ===========================  ===========================
                  Q16                          Q20
================  ===========================  ===========================
model 2, picture  22 of 35 blocks over 4 LSB   0 of 35 blocks over 4 LSB
worst, picture    25 LSB                       4 LSB (same terms kept)
================  ===========================  ===========================

Blocks where the zero-pivot rule drops nearly collinear neighbour terms still
differ by up to 15 LSB from a floating-point solution that keeps them; that is
the rule working as specified, not rounding.
