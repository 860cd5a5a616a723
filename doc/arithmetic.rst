Fixed-point arithmetic
======================

Every chip must make the same rotate, swap and null decisions and apply the same angle
sets, so the arithmetic below is exact. The reference model (``model/``) implements it
bit for bit. ``>>`` is an arithmetic shift right (floor), ``round16(v)`` is
``(v + 2**15) >> 16``, ``sat16`` clamps to -32768 to 32767, and ``bitlen(m)`` is the number
of bits of the non-negative integer ``m`` (0 for 0).

Load scaling
------------

Each part ``v`` of a loaded element is stored as ``(v + 4) >> 3`` (round to nearest, halves
up). Stored parts lie in -4096 to 4096. Rotations keep every row's norm, so a part never
exceeds 4096 x 4 x sqrt(2), below 23,170.

Evaluation
----------

For the pair (p, q) with elements ``x`` (column p) and ``y`` (column q) over the 16 rows of a
partition::

    alpha    = sum(xr*xr + xi*xi)
    beta     = sum(yr*yr + yi*yi)
    gamma_re = sum(xr*yr + xi*yi)
    gamma_im = sum(xr*yi - xi*yr)

exactly, as 35-bit two's complement values. ``gamma = sum conj(x) y``. The top adds the four
partitions' values exactly (local sums) and the chain adds the chips' local sums exactly
(full sums, 40 bits).

Decisions
---------

From the full sums of a pair, with the registers ``THRESH`` (t, 0 to 31) and ``NULL_LEVEL``
(L, 32 bits)::

    swap   = alpha < beta
    a, b   = (beta, alpha) if swap else (alpha, beta)
    gr, gi = (gamma_re, -gamma_im) if swap else (gamma_re, gamma_im)
    a_null = (a >> 8) < L
    b_null = (b >> 8) < L

After the swap, column p holds the larger norm ``a`` and column q the smaller norm ``b``.

Magnitude and phase of gamma (vectoring)
----------------------------------------

Angles are 24-bit two's complement with a full turn of ``2**24`` (pi is ``2**23``).
``ATAN[i] = round(atan(2**-i) / pi * 2**23)`` for ``i`` = 0 to 19::

    2097152 1238021 654136 332050 166669 83416 41718 20860 10430 5215
    2608 1304 652 326 163 81 41 20 10 5

``m = max(|gr|, |gi|)``. If ``m`` is 0, then ``mag = 0`` and ``phi = 0``. Otherwise
``sh = bitlen(m) - 29``, and ``x, y = gr >> sh, gi >> sh`` when ``sh > 0``, else
``gr << -sh, gi << -sh``. Then::

    z = 0
    if x < 0:  x, y, z = -x, -y, 2**23
    for i in 0..19:
        if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:       x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    phi = z wrapped to 24 bits
    mag = x << sh  if sh >= 0 else  x >> -sh

The right-hand sides use the values from before the step. ``mag`` is gamma's magnitude
times the CORDIC gain K = 1.6467602581 and is at most 42 bits.

Rotate or skip
--------------

::

    rotate = not b_null and mag > (b >> t)

A pair with a null column is never rotated. ``THRESH`` sets the adaptive threshold as a
power of two below the smaller norm. If ``rotate`` is false the angle set is the identity:
``c = 65536``, ``sre = sim = 0``. The swap is applied whether or not the pair rotates.

Rotation angle
--------------

The Rutishauser angle is ``theta = atan(2|gamma| / (a - b)) / 2``, between 0 and pi/4.
The gain of ``mag`` is removed by scaling ``a - b`` by K/2 instead::

    u  = ((a - b) * 53961) >> 16             # 53961 = round(K/2 * 2**16)
    v  = mag
    m2 = max(u, v)
    sh2 = bitlen(m2) - 29
    x, y = (u >> sh2, v >> sh2) if sh2 > 0 else (u << -sh2, v << -sh2)
    z = 0
    20 vectoring steps as above (x stays positive, no pre-rotation)
    theta = z >> 1

Sine and cosine (rotation)
--------------------------

::

    x, y, z = 2547003, 0, theta              # 2547003 = round(2**22 / K)
    for i in 0..19:
        if z >= 0:  x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:       x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    c = (x + 32) >> 6                        # Q2.16
    s = (y + 32) >> 6

The phase factor uses the same loop on ``phi``. ``phi`` lies in -pi to pi, so first::

    x, y, z = 2547003, 0, phi
    if z > 2**22:   x, y, z = 0, 2547003, z - 2**22        # rotate by +pi/2
    if z < -2**22:  x, y, z = 0, -2547003, z + 2**22       # rotate by -pi/2
    20 rotation steps
    cp = (x + 32) >> 6
    sp = (y + 32) >> 6

Then the angle set is::

    sre = round16(s * cp)
    sim = round16(s * sp)

``c``, ``sre`` and ``sim`` are signed 18-bit Q2.16 values.

Rotation of a pair
------------------

With ``sigma = sre + j sim``, the rotation makes ``conj(x') y' = 0``::

    x' = c x + conj(sigma) y
    y' = c y - sigma x

For each row::

    xr' = sat16(round16(c*xr + sre*yr + sim*yi))
    xi' = sat16(round16(c*xi + sre*yi - sim*yr))
    yr' = sat16(round16(c*yr - sre*xr + sim*xi))
    yi' = sat16(round16(c*yi - sre*xi - sim*xr))

The sums are formed exactly before rounding. With ``swap`` the columns change roles before
the rotation. ``x`` is read from column q and ``y`` from column p, so that ``x`` is always the
column of norm ``a``, and ``x'`` is written to column p and ``y'`` to column q. Rotating
column p as ``x`` and exchanging the results afterwards would not make the pair orthogonal.
The identity angle set returns the data unchanged. Saturation
never acts on data loaded through the port, and the testbench asserts that.

Norm table
----------

For every decided pair of an ordinary turn the angle unit writes ``a`` as column p's norm
and ``b`` as column q's, with their null flags, after the swap. A final pass is followed by
no rotation, so its columns stay in place. It writes ``alpha`` and its null flag to column
p and ``beta`` and its null flag to column q, reports no swap, and writes ``alpha`` once for
the pair (c, c).

Reciprocal for output
---------------------

Each output column has the norm ``A``, the full-chain alpha of 40 bits. A null column gets
``R = 0``, ``S = 4``. Otherwise::

    t = (39 - (bitlen(A) - 1)) >> 1          # 0 to 20
    N = A << 2t                              # 2**38 <= N < 2**40
    Q = isqrt(N)                             # floor, 2**19 <= Q < 2**20
    R = min(2**37 // Q, 2**18 - 1)           # 18 bits, unsigned
    S = 23 - t                               # 3 to 23

A zero norm without the null flag (possible only with ``NULL_LEVEL`` = 0) gives t = 20 and
Q = 0. The division then returns R = 2**18 - 1, so S = 3, and the all-zero column is output
as zeros.

Output scaling
--------------

Each part ``v`` of the column is output as ``sat16((v * R + 2**(S-1)) >> S)``, which is
``v / sqrt(A)`` in Q2.14.
