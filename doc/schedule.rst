Decoding schedule
=================

The core updates base graph 2 one row at a time, and reads the columns of a
row one circulant at a time. The order of the rows and the order of the
columns within each row form the schedule. It is computed offline by
``scripts/gen_schedule.py`` from the base graph that the py3gpp package ships
(3GPP TS 38.212 table 5.3.2-3), and it is the same in the RTL and in the
reference model, which imports it from the generator.

Rules
-----

The generator keeps to these rules:

* Rows 0 to 3 come first. The first read of every column from 0 to 13 then
  lies in those rows at any R, and column 10 + i is read by row i alone.
* Rows 4 to 41 follow, in the order that gives the fewest holds when the two
  slots of a core run the same rows in turn.
* Within each row, the columns are ordered for the same goal.
* A row at or above R is skipped, so the schedule for R rows is the full
  schedule with the higher rows taken out.
* The shift of each circulant is stored for all eight shift sets (set 0 for
  Z = 2 x 2^j, then 3, 5, 7, 9, 11, 13 and 15). The core uses the set that
  contains Z and takes the value modulo Z.

The generated order at R = 42 is:

============ ================================================================
positions    base-graph rows
============ ================================================================
0 to 3       0, 3, 1, 2
4 to 21      7, 6, 14, 11, 17, 10, 16, 26, 30, 13, 36, 41, 34, 38, 18, 20, 4,
             31
22 to 41     25, 27, 22, 29, 37, 8, 15, 12, 19, 40, 35, 39, 24, 23, 33, 21,
             28, 32, 9, 5
============ ================================================================

The row degrees in this order fall from 10 to 3 and then climb back to 8, so
the drops in degree add up to seven in an iteration, the least that rows of
degree 3 to 10 allow.

Generated files
---------------

Each file begins with a title line saying that it is generated. You must not
edit them by hand.

=================================== ========================== ====================================
file                                module                     contents
=================================== ========================== ====================================
``rtl/core/ldpc_sched_rom.v``       ``ldpc_sched_rom``         197 circulant entries in schedule
                                                               order, 8-bit address, 84-bit word
``rtl/core/ldpc_layer_rom.v``       ``ldpc_layer_rom``         42 layer entries, 6-bit address,
                                                               18-bit word
``rtl/top/ldpc_load_order_rom.v``   ``ldpc_load_order_rom``    columns 2 to 51 in the order of
                                                               their first read, 6-bit address
                                                               and output
=================================== ========================== ====================================

Every ROM is combinational and gives 0 at an address past its last entry.
The fields of the words are:

================= ============== =================================================
word              bits           field
================= ============== =================================================
schedule entry    5:0            base-graph column
schedule entry    6+9s+8:6+9s    shift value of set s (set 0 in 14:6, set 7 in
                                 77:69)
schedule entry    81:78          position in its row, 0 to d - 1
schedule entry    82             first circulant of this column in schedule order
schedule entry    83             last circulant of its row
layer entry       5:0            base-graph row
layer entry       13:6           index of the row's first schedule entry
layer entry       17:14          row degree d
================= ============== =================================================

The generator writes the load-order ROM from the same schedule, each column
at its first read. A core takes its load beats in this order and skips the
columns above 9 + R.

============ ================================================================
addresses    columns
============ ================================================================
0 to 11      6, 3, 10, 9, 11, 2, 4, 7, 13, 8, 5, 12
12 to 29     17, 16, 24, 21, 27, 20, 26, 36, 40, 23, 46, 51, 44, 48, 28, 30,
             14, 41
30 to 49     35, 37, 32, 39, 47, 18, 25, 22, 29, 50, 45, 49, 34, 33, 43, 31,
             38, 42, 19, 15
============ ================================================================

Pass timing
-----------

The generator chooses the order with a cycle model of the core's pass issue,
as the Sardonyx-LDPC specification gives it in section Pipeline:

* The slots alternate pass by pass. A pass of degree d reads 2d beats, one a
  cycle, with half 0 on even cycles and half 1 on odd cycles.
* Its write-backs take 2d consecutive cycles, in read order, from 8 cycles
  after its last read.
* A pass starts only when its write-backs cannot meet those of the previous
  pass. Its start is held 2 cycles at a time until then.
* A read of a slot's column half whose write-back from an earlier pass is
  still to come is held 2 cycles at a time.

Both slots run in step, as the core arranges when it starts a codeblock. A
pass that follows a row of higher degree is then held by twice the drop, so
the drops cost 14 cycles per iteration of the pair. The schedule reaches
that floor, with no column hold at R = 42. A slot that runs alone (the last
codeblock of a burst) sees many more holds, because nothing hides the
write-back delay between two of its own rows.

The order is found by simulated annealing over the row order and the column
orders, with the held cycles between consecutive rows as the cost. The
search has a fixed seed and takes about 3 s, so the files can be regenerated
exactly.

Cycles per iteration
--------------------

The figures are cycles per slot-iteration, counted over the steady state of
two slots in step with the same Z and R. The pair finishes one iteration of
each slot in twice the figure. Every circulant takes two beats in both
classes (one codeblock split into even and odd halves from Z = 52, or a pair
of codeblocks from Z = 48 down), so the figures are the same at every lifting
size from 3 to 96.

====================================== ===== ===== ===== ===== ===== =====
case                                   R=4   R=8   R=16  R=24  R=32  R=42
====================================== ===== ===== ===== ===== ===== =====
ideal (two beats per circulant)        72    116   190   256   316   394
small class (Z = 3 to 48), two slots   74    122   200   270   327   401
large class (Z = 52 to 96), two slots  74    122   200   270   327   401
one slot alone                         130   198   338   424   492   566
natural order, two slots               76    124   204   273   339   418
natural order, one slot alone          120   198   334   438   512   594
====================================== ===== ===== ===== ===== ===== =====

Note that the schedule is tuned for slots in step. With slot B running k
rows ahead of slot A at R = 42, the figure ranges from 401 to 476 over k,
with a mean of 457.9, because rows of different degrees then meet.

The figures above were produced by this command, run from the repository
root after the Python environment is set up:

.. code-block:: sh

   python3 -m venv build/model/venv
   build/model/venv/bin/pip install -r scripts/requirements.txt
   build/model/venv/bin/python scripts/gen_schedule.py --report build/model/schedule_report.txt

The command rewrites the three ROM files and prints the report, including
the figure at each lifting size. Use ``--root DIR`` to write the files into
another tree and ``--no-report`` to skip the report. The model tests
regenerate the files into a temporary tree and fail when the committed files
differ:

.. code-block:: sh

   build/model/venv/bin/python -m pytest -v model/test_model.py
