Gain of the edge cancellation
=============================

Passes 2 and 3 correct the two tones on each side of every RU boundary, subtracting the neighbour
RU's two nearest used tones times ``eps / d`` (specification, "Canceller"). The testbench cases
leak each user into only three tones on either side of its RU, so that the canceller's effect shows
in their error table (``tests/cases/README.rst``, "Estimation error"). A CFO of ``eps`` tone
spacings spreads every tone into all others, falling as ``1 / d``, so real leakage reaches tones
deep inside the neighbour RUs, which no pass corrects. To see what the canceller gains there, we
ran the reference model over the same cases, signals and seeds with leakage over the whole symbol::

    python3 model/gen_cases.py --errors                       # the cases' reach, 3 tones
    python3 model/gen_cases.py --errors --leakage-reach 1023  # every tone

``--errors`` prints the RMS error of the model's CFO in each pass against the CFO put into the
signal (Q1.15 LSB) and of the final timing (eighths of a sample), and writes no file. The committed
cases keep the reach of 3, and the generator refuses another reach without ``--errors``.

==============  ================================  ================================
case            reach 3 tones                     reach 1023 tones
                pass 1 / pass 2 / pass 3          pass 1 / pass 2 / pass 3
==============  ================================  ================================
ru26_all        9.5 / 7.2 / 7.3                   23.2 / 23.9 / 23.9
mixed_a         13.7 / 11.4 / 11.4                23.5 / 21.8 / 21.8
mixed_b         18.6 / 18.0 / 18.0                24.8 / 22.6 / 22.6
mixed_c         43.9 / 44.1 / 44.1                47.0 / 46.6 / 46.5
center_dc       6.6 / 7.1 / 7.1                   20.3 / 21.8 / 21.8
empty_ru        17.6 / 15.6 / 15.6                45.5 / 40.9 / 40.9
ru26_spaced     17.1 / 16.4 / 16.4                39.7 / 33.0 / 33.0
ru996           0.8 / 0.8 / 0.8                   0.8 / 0.8 / 0.8
ru242_gaps      5.0 / 5.0 / 5.0                   5.1 / 5.1 / 5.1
==============  ================================  ================================

With leakage over the whole symbol the error of pass 1 grows two to three times for the RU26
allocations, and passes 2 and 3 take back little of it. The 37-user RU26 case gets worse by
0.7 LSB (23.2 to 23.9), the centre DC case by 1.5 LSB, and the best gains are 17% in
``ru26_spaced`` and 10% in ``empty_ru``. Pass 3 never differs from pass 2 by more than 0.1 LSB.
The canceller removes only the two edge tones' share of a tail that spans the RU, so with a real
coefficient and two tones a side it cannot remove most of the leakage. The block does what the
specification asks. Whether a wider correction is worth its cost is a question for the
architecture, and the RTL was not changed for it.

Not run: other seeds, noise levels or CFO ranges; any leakage model other than the first-order
``eps / d`` spread; the RTL or a netlist on these signals (the cases that the testbench runs keep
the reach of 3).
