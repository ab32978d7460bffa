Synchronizer delay on the reset synchronizers
=============================================

The synchronizer delay check (``make sync-jitter``) now also moves the
release of the sample reset synchronizer and of both reset copies by a
clock either way, and the ``resets`` run of the testbench gained
transfers in the first cycle after each reset and a sweep of both
resets together. The first runs with the new stimulus failed on the RTL
of commit fa9b915, with the plain bench as well as under the models.
The fault and its fix are below. All runs are at commit 66967d8 unless
a row says otherwise.

Fault
-----

After both resets at the minimum length, with the sample reset released
with the fabric reset or up to 2.5 fabric cycles after it, a COUNTS read
returned the STAMP_CAPTURE value of the read before it, and every later
read in the burst was one answer behind:

.. code-block:: text

   MISMATCH at 194481.1 ns: both resets in traffic: read 2 of 0x0124 after both resets: OKAY ffffffff, expected 00000000
   MISMATCH at 194481.1 ns: both resets in traffic: read 3 of 0x0118 after both resets: OKAY 00000000, expected ffffffff
   MISMATCH at 194481.1 ns: both resets in traffic: read 4 of 0x0324 after both resets: OKAY ffffffff, expected 00000000

The fabric copy of the sample reset, ``u_sync_sample_reset``, was reset
to alive by ``fab_rst_n``. In the first two fabric cycles it showed the
sample domain up whatever it did, so the first sample-domain read was
sent. The copy then showed the sample reset that had been under way at
the fabric release, and ``svo_cdc_read`` cancelled the read and set its
request toggle back to 0. By then the sample domain had left reset and
taken the request, so it answered it and then answered the return of
the toggle as a second request. The two acknowledges reached the fabric
side while the next read waited, and that read took the first answer.

The copy now starts in reset. The fabric side sends no read and no
configuration until the copy has seen the sample domain up, and a later
fall of the copy then always means a sample reset that began after
that, which clears the sample side of the handshake as well. SAMPLE_RESET reads 1 and sample-domain reads end with
ERROR for at least the first two fabric cycles after a fabric reset.
The change is one parameter of ``rtl/chert_svo.sv`` (design review
case V-1).

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - ``resets``, seeds 1 to 8
     - seeds 1 to 48
   * - fa9b915
     - plain
     - 0 of 8 pass
     -
   * - fa9b915
     - delay models
     - 3 of 8 pass
     -
   * - 66967d8
     - plain
     - 8 of 8 pass
     - 48 of 48 pass
   * - 66967d8
     - delay models
     - 8 of 8 pass
     - 48 of 48 pass

The other three runs of the check (both ``crossings`` sweeps and
``bus``) passed on both RTL versions. On the new RTL every run of the
testbench (the twelve of ``design.json``) passed the plain bench at
seeds 1 to 8, 96 runs, and the four runs of the check passed the plain
bench and the models at seeds 1 to 48, 192 runs each.

Runs
----

``make sync-jitter``, percentage 50, seeds 1 to 8. Releases are summed
over the reset synchronizer and both reset copies. The plain bench runs
through the same rules with the RTL of ``design.json`` and no models.

.. code-block:: text

   make sync-jitter SYNC_JITTER_DIR=build/sync_jitter-reset MACRO_DIR=build/sync_jitter-reset/macros -j 4
   make sync-jitter SYNC_JITTER_DIR=build/sync_jitter-reset/plain48 MACRO_DIR=build/sync_jitter-reset/macros \
       SYNC_JITTER_PERCENT=0 SYNC_JITTER_RTL='$(RTL_FILES)' SYNC_JITTER_SEEDS="$(seq -s ' ' 1 48)" -j 4

.. list-table::
   :header-rows: 1

   * - test
     - seeds
     - late data changes
     - releases early, nominal, late
     - result
   * - ``crossings`` fabric sweep
     - 1 to 8
     - 53,972 of 107,743
     - 315, 638, 307
     - 8 of 8 pass
   * - ``crossings`` sample sweep
     - 1 to 8
     - 62,306 of 124,515
     - 745, 1,523, 684
     - 8 of 8 pass
   * - ``resets``
     - 1 to 8
     - 27,651 of 55,247
     - 263, 596, 269
     - 8 of 8 pass
   * - ``bus``
     - 1 to 8
     - 18,121 of 36,360
     - 8, 12, 4
     - 8 of 8 pass

In ``resets`` the reset synchronizer alone made 344 releases, 79 early
and 77 late. Of the eight sample-domain reads in the first cycle after
the sample reset, seven ended with ERROR and one read the cleared
value.

The check was seen to fail on bad input. With the reset synchronizer
model left out, ``resets`` at seeds 1 and 2 reported releases from two
of three models and failed. ``bus`` at seed 1 alone, whose only
releases are those of the first reset, had no early release and failed.
A copy whose fabric side holds SAMPLE_RESET for a fixed two cycles after
a fabric reset, with the copy started at alive, passed the plain bench
at seeds 1 to 48 and failed ``resets`` under the models at seeds 2 and 5
(18 of seeds 1 to 48). The earlier copy with a one-clock hold of the
read answer failed the sample sweep at seeds 1, 5, 6, 7 and 8.

Not run
-------

The RTL change was not synthesized, so equivalence, the four-state
reset check, scan flush, mutants, coverage and sign-off were not run on
it. The testbench was linted for Verilator but not run there. Scan mode
is not run under the models.
