.. ============================================================================
.. fetch_rate.rst   Fetched tap rate against the L1 round trip
.. ============================================================================

==========================
Fetched rate, R = 23 to 31
==========================

The requirements hold eight taps per clock while the fetch round trip stays
under the reorder depth, which with the 32 entries built reaches R = 31. The
bench measures the rate at R = 23 (``test=fetch_inside``) and R = 24
(``test=fetch_beyond``) only. The rate at R = 31 was measured once with the
same scenario of the reference model, ``fetch_rate`` of
``model/make_vectors.py`` at seed 13, written to a scratch folder and run on
the bench built from commit ``446768c``:

.. code-block:: python

   sc = make_vectors.Scenario("fetch_r31", 32, 13)
   make_vectors.fetch_rate(sc, 31, make_vectors.FIGURE_FETCH_BEYOND, make_vectors.RATE_LESS)
   sc.finish(); sc.write_files("SCRATCH/tests/cases")

The same call at R = 23 with seed 12 wrote vectors identical to
``fetch_inside``. Every slice is offered one tap per clock, every tap a
fetched block that hits in the metadata cache, with ``desc_ready`` and
``l1req_ready`` high and every completion sampled R edges after its request.

===  ===========================  ===========
R    Block rate (taps per clock)  Bench
===  ===========================  ===========
23   8.000                        BENCH PASS
24   7.760                        BENCH PASS
31   6.400                        BENCH PASS
===  ===========================  ===========

At R = 31 each slice takes 0.800 taps per clock, which is 32 entries over
an entry life of R + 8 = 40 cycles (design specification, section 3.3).
The target is missed above R = 23, and the README lists it as an open item.
Holding one tap per clock up to R = 31 needs 40 entries.
