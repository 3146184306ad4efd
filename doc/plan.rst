Hornby-CDR specification
========================

Hornby-CDR estimates the baud rate of 16 digital channels without a training pattern and recovers their
bits. It is part of the acquisition ASIC of a 16-channel mixed-signal oscilloscope. Each channel delivers a
16-sample word per cycle of ``clk_core`` (133 MHz, 2.13 GS/s per channel) from the front-end deserializer.
A lane finds the edges in its channel's words, counts edge-to-edge intervals into a histogram held in its
own SRAM, and tracks rate and phase with a digital loop that emits up to four recovered bits per word and a
lock flag. A rate search engine at the top reads one lane's histogram at a time, takes the unit interval
from the peaks it finds, and seeds that lane's loop. Configuration and status travel as packets on two
32-bit valid/ready streams on ``clk_ctrl``.

The block is built on IHP SG13G2 as four identical lane partitions (``cdr_quad``) of four lanes each, under
a top level (``hornby_cdr``) that holds the search engine and the control interface. Partition q holds
lanes 4q to 4q+3. Ports, packets, registers and the partition protocols are specified in the Hornby-CDR
interface specification. This document specifies the function, the clocking, the floorplan and the
physical rules.

.. list-table:: Names
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top level
     - ``hornby_cdr``
   * - Partition
     - ``cdr_quad``, instances ``u_quad0`` to ``u_quad3``
   * - Lane
     - ``cdr_lane``
   * - Core clock
     - ``clk_core``, 133 MHz (7.518 ns in the sign-off limits, 7.5 ns design target)
   * - Control clock
     - ``clk_ctrl``, 100 MHz, asynchronous to ``clk_core``
   * - Resets
     - ``rst_core_n`` and ``rst_ctrl_n``, active low
   * - Modes
     - ``func``, and ``shift`` for scan shift at 25 MHz
   * - Edge slots
     - ``EDGE_SLOTS`` = 2 (2 to 4 allowed, chosen after the first synthesis)

Lane
----

A lane is a pipeline without stalls. Sample bit 0 of a word is the earliest in time. Word w is at the top's
``smp_data`` port in cycle w. Each row of the table below is a register loaded at the end of the cycle
shown, and "stage n" means the logic that loads the register of cycle n.

.. list-table:: Lane pipeline
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Unit
     - Register contents
   * - 0
     - input register
     - sample word
   * - 1
     - ``edge_detect``, ``edge_slots``
     - edge mask, positions of the first ``EDGE_SLOTS`` edges, edge count, position of the last edge
   * - 2
     - ``interval_count``, ``phase_detect``, ``bit_sample``
     - interval and histogram bin, phase error of each slot, the word with the sample position of each bit
       centre, bit count
   * - 3
     - ``loop_filter``, ``lock_detect``, bit packer
     - phase correction and period change with their limit flag, sampled bits, lock state
   * - 4
     - ``nco``, lane output register
     - NCO state (C, P), bits, count and lock
   * - 5
     - partition output register
     - the ``rec_*`` outputs at the partition's east edge, on the ungated clock

The recovered bits of word w are at the ``rec_*`` ports in cycle w+6. A correction derived from word w is
in the NCO register in cycle w+5 and first acts on word w+3, which is in stage 2 in that cycle. Every lane
has the same depth, so decoded bits stay aligned with the waveform display on every channel. The reference
model has the same loop delay, so a bit-exact comparison under jitter shows any change to it.

All values below are fixed point with 12 fraction bits (1.0 = 4096). Shifts of signed values are
arithmetic and round toward minus infinity. A format uXX.12 is unsigned with XX integer bits.

Edges
~~~~~

The edge mask of a word is ``e[i] = s[i] ^ s[i-1]`` for i = 0 to 15, where ``s[-1]`` is bit 15 of the
previous word seen by the lane (``prev``). Reset and a rising enable set ``prev`` to 0. An edge at index i
has the time ``t = i - 0.5`` samples, or ``(i << 12) - 2048``. The slots are the first ``EDGE_SLOTS`` set
bits of the mask in increasing i, each with a valid flag and its index. The edge count (0 to 16) and the
index of the last edge are registered with them.

Intervals and bins
~~~~~~~~~~~~~~~~~~

``gap`` (u16, saturating at 65,535) counts the samples from the last edge to the start of the current word.
Its flag ``gap_valid`` is cleared by reset, by a rising enable and by a histogram clear, and set by the
first edge after that. In a word with at least one edge, ``interval = gap + first_i`` (saturating at
65,535), and it is a histogram update only if ``gap_valid`` is set. ``gap`` then becomes ``16 - last_i``
and ``gap_valid`` is set. In a word without an edge, ``gap`` becomes ``min(gap + 16, 65535)``.

The bin of an interval is ``min(interval >> k, 255)``, where k is the lane's ``BIN_SHIFT`` (0 to 7). A word
gives at most one update, from the first interval that ends in it. An interval of zero cannot occur. Bin
255 collects the long intervals and the search ignores it.

NCO state
~~~~~~~~~

The NCO holds two registers.

.. list-table:: NCO state
   :header-rows: 1
   :widths: 10 15 45 30

   * - Name
     - Format
     - Meaning
     - Reset
   * - P
     - u15.12
     - period (unit interval) in samples, range 4.0 to 32,767.999755859375 (16,384 to 2^27-1)
     - 16.0
   * - C
     - u16.12
     - next bit centre not yet sampled, relative to the start of the word in stage 2
     - 0

C can reach 1.5 P, so it has one integer bit more than P. Reset also sets ``align`` to 1.

Bit sampling
~~~~~~~~~~~~

Stage 2 forms the candidates ``c_j = C + j*P`` for j = 0 to 4 from the NCO state of its cycle. n is the
number of j in 0 to 3 with ``c_j < 16.0``. Because P is at least 4.0 and C is not negative, ``c_4`` is never
below 16.0, so n is at most 4. Bit j (j < n) is sample ``s[floor(c_j)]``. Recovered bit j is bit j of
``rec_bits`` (bit 0 earliest), unused bits are 0, and ``rec_count`` is n. While ``align`` is 1, and in the
word in which alignment happens, n is forced to 0.

Phase error
~~~~~~~~~~~

For each valid slot with edge time t, k* is the smallest j in 0 to 4 with ``c_j >= t``. Such a j always
exists. The error is

.. code-block:: text

   err = clamp(t + (P >> 1) - c_k*, -8.0, +8.0)

signed with 17 bits (+-32,768 in .12). A positive error means that the edge came later than the expected
bit boundary. Invalid slots give 0. The clamp acts only on errors beyond 8.0 samples, which a loop tracking
a channel below 16 samples a bit meets only after a large correction. It bounds the widths of the loop
filter's sum (18 bits for two slots) and of the lock detector's window. A word is loop-valid when ``align``
was 0 in its stage-2 cycle. The errors of other words are used neither by the loop filter nor by the lock
detector.

Loop filter and NCO update
~~~~~~~~~~~~~~~~~~~~~~~~~~

The proportional and integral gains KP and KI (0 to 15) come from ``LOOP_GAIN``. ``esum`` is the signed sum
of a word's slot errors. With ``P_now`` the value of P in the stage-3 cycle:

.. code-block:: text

   praw = esum >>> KP
   corr = clamp(praw, -(P_now >> 1), +(P_now >> 1))
   dper = esum >>> KI

A word that is not loop-valid gives ``corr = 0`` and ``dper = 0``. ``LOOP_GAIN`` resets to KP = 3 and
KI = 10 (0x0A03). With the earlier 0x0602 the reference model lost lock at 4.0 and 4.7 samples a bit.

The NCO is updated in every cycle from its own state (which belongs to the word in stage 2) and from the
stage-3 register (which belongs to the word now in stage 4). m is the smallest j in 0 to 4 with
``c_j >= 16.0``, and ``base = c_m - 16.0``. A centre already past the end of the word gives m = 0, so a word
may contain no bit boundary, which every rate below 133 Mbaud needs.

.. code-block:: text

   Cn = clamp(base + corr, 0, 2^28-1)
   Pn = clamp(P + dper, 16384, 2^27-1)

A write of ``PERIOD`` overrides Pn in the cycle in which it takes effect, and alignment overrides Cn.

Limit counter
~~~~~~~~~~~~~

A word counts once in ``LIMITS`` (u16, saturating) when its ``corr`` was clamped, when its Cn was clamped at
0, or when its Pn was clamped. It counts also when a ``PERIOD`` write in the same cycle replaces its clamped
Pn, and it does not count when its clamped ``corr`` is dropped because ``align`` is set. C is never negative and P never below 4.0, so no word holds more than four
bit centres, and the clamp of ``corr`` to half a period keeps a single correction from skipping a bit or
sampling one twice.

Rated baud rate
~~~~~~~~~~~~~~~

The highest rated baud rate is 2.13 GS/s times ``EDGE_SLOTS`` over 16. With two slots that is about
266 Mbaud, a period of 8.0 samples, the fastest channel whose words hold no more edges than the loop uses.
``EDGE_SLOTS`` was set to 2 because it gives the cell count nearest the planned partition size (run record
First synthesis and the edge slot count). The NCO still runs down to a period of exactly 4.0 samples
(532.5 Mbaud), and the testbench recovers bits there bit-exactly against the model, but the phase errors of
such a channel come from the first two edges of each word only.

The lowest rated baud rate is set by the histogram. k is at most 7 and the search ignores bin 255, so a
channel is measured only while its one-interval gaps are at most 254 x 128 + 127 = 32,639 samples, about
65 kbaud. A channel whose edges move by up to J samples has gaps of up to T + 2J, so its period T must be
at most 32,639 - 2J samples.

k is set by software for each lane, and should place the unit interval at 9 to 25 bins (T / 2^k from 9 to
25), or at 8 to 25 bins at k = 0. Such a k exists for every period from 8.0 to 3,200 samples, and slower
channels use k = 7. With fewer bins, a channel with little jitter puts its gaps at one end of a bin, while
the centroid places the bin's counts at its mean interval, (b + 0.5) 2^k - 0.5, so a centroid can be off by
half a bin. Where the gaps of every multiple lie at the same end of their bins, every centroid is off the
same way, and below 9 bins the fit (section Unit interval) can then leave the seed more than 1% off. At
k = 0 a bin is one sample and holds its intervals exactly.

The search must tolerate the following jitter of the bit boundaries over the whole rated range, with the
lane and the search at their reset settings. A seed is good when it lies within 1% of the channel's period,
the accuracy that the testbench's ``workload`` and ``search`` runs check, and every seed must be good at
every rate and at each k that the rule above allows. This holds for a rescan requested at least 10,000
words and 1,000 counted intervals after the lane's histogram clear has ended.

* Uniform jitter within +-J samples, with J as in the testbench's channels: 0.4 samples at 8.3 samples a
  bit, 8 samples at 100 and 100 samples at 4,300, interpolated, and 2.3% of the period beyond 4,300 samples
  a bit, where the testbench has no channel.
* Gaussian jitter with the standard deviations of the lane vectors: 0.35 samples at 8 samples a bit, 0.5 at
  12, 0.6 at 13, 0.4 at 16, 0.9 at 20, 1.5 at 25, 1.0 at 33, 1.5 at 40, 2.0 at 64 and 2.5 at 100, linearly
  interpolated, and 2.5% of the period beyond 100 samples a bit. J is taken as four standard deviations, so
  the slowest rate under this jitter is 27,199 samples a bit (78.2 kbaud).
* Uniform jitter within 1% of the period.

The seeding was measured in the reference model. The default grid puts rates every 0.1 samples from 8.0
to 16.0 samples a bit and at 16 points a decade beyond, up to the slowest period that the jitter allows,
with four seeds at every k that keeps the one-interval gaps below bin 255 with the unit interval at 3 bins
or more, for 10,000 words or, at slower rates, for about 1,000 intervals. A fine grid puts rates every 1%
of the period across the rule for k at every k, and at k = 7 from 10,000 samples a bit to the slowest
rate, with 100 seeds a rate. Further runs take 1,000 seeds a rate at 9.05, 9.2, 9.7 and 9.95 bins (8.05,
8.2, 8.7 and 8.95 at k = 0) under uniform jitter of 1%, 200 seeds a rate every 0.1 bin from 8 to 10 bins,
40 seeds a rate every 0.05 bin from 3 to 9 bins and on the default grid above 25 bins at k = 0 to 5, and
20 seeds a rate every 2% across the rule with 30,000 intervals, whose tall peaks end in long tails. Every k
of every run is included.

.. list-table:: Seeds within 1% of the period, by the unit interval in bins
   :header-rows: 1
   :widths: 22 26 26 26

   * - Unit interval
     - Testbench jitter
     - Lane vectors' jitter
     - Uniform, 1% of the period
   * - 3 to 8.9 bins, or 3 to 7.9 at k = 0
     - misses at some rates up to 5.8 bins (k = 7), and up to 4.95 bins at k = 0 to 6
     - misses at some rates up to 5.4 bins
     - misses at some rates up to 7.2 bins. From 8 to 9 bins at k = 1 to 7, 200 seeds a rate, one seed
       1.02% short at 8.2 bins (k = 4)
   * - 9 to 25 bins, or 8 to 25 at k = 0
     - 134 of 134 rates and k on the default grid, worst seed 0.65%. On the fine grid 84,400 of 84,400
       seeds, worst 0.82%
     - 134 of 134, worst seed 0.45%. On the fine grid 84,400 of 84,400 seeds, worst 0.64%
     - 134 of 134, worst seed 0.65%. On the fine grid 84,400 of 84,400 seeds, worst 0.84%. At the rule's
       lower end with 1,000 seeds a rate, 32,000 of 32,000 seeds, worst 0.85%
   * - k = 7 beyond 3,200 samples a bit
     - 17 of 17 rates, worst seed 0.19%. On the fine grid from 10,000 samples a bit, 11,600 of 11,600
       seeds, worst 0.17%
     - 16 of 16, worst seed 0.20%. On the fine grid, 10,200 of 10,200 seeds, worst 0.39%
     - 17 of 17, worst seed 0.12%. On the fine grid, 11,800 of 11,800 seeds, worst 0.08%
   * - more than 25 bins at a smaller k
     - no miss, with 40 seeds a rate
     - no miss, with 40 seeds a rate
     - no miss, with 40 seeds a rate

From 8 to 10 bins at every k with 200 seeds a rate, 100,799 of 100,800 seeds lie within 1% over the three
jitters, the one miss being the seed at 8.2 bins above. With 30,000 intervals, 25,800 of 25,800 seeds lie
within 1% (worst 0.54%). At k = 0 from 8.0 to 16.0 samples a bit, the lane's single update a word, from the
first interval that ends in it, puts the first centroid at most 1.5% long (mean of four seeds), and every
seed lies within 0.5%. With the jitter at 8% of the period at every rate,
beyond the tolerance above, every rate and k inside the rule and at k = 7 beyond 3,200 samples a bit seeds
within 1% (134 of 134 and 16 of 16 on the default grid), and misses start below 3.4 bins.

The testbench's ``search`` run adds five slow channels at k = 7, 17,000 to 28,452 samples a bit, each a
list of 47 intervals drawn with 2.3% uniform jitter by ``model/slow_cases.py``. For each the release 1.3
window missed 1% in the model, by 1.41% to 2.15%. A sixth channel at 31,000 samples a bit, with every gap
below bin 254, puts the end of its run's window at bin 256, past the histogram. The run checks each seed
bit-exactly against the model and within 1%, and prints the worst error as ``FIGURE slow_seed_error_pct``.

A run's window can end at bin 256 or 257. The search keeps the bin modulo 256: the bins from 255 on are
empty, so the centroid in bins lies below 255, and its 20-bit arithmetic modulo 2^20 gives it exactly.

The figures come from ``model/rate_sweep.py``, run from the repository as
``python3 model/rate_sweep.py --jobs 4 --direct`` with ``--jitter bench``, ``--jitter model``, ``--jitter 0.01``
and ``--jitter 0.08``, and with ``--span``, ``--rates``, ``--shifts``, ``--seeds`` and ``--intervals`` for the
other runs. ``--direct`` computes each histogram from the channel's bit boundaries instead of running the
lane model word by word, 100 to 1,000 times faster, and ``--check-direct`` runs both and fails a channel
where they differ (480 channels at k = 0 to 7 under the three jitters agree). Each run prints the seed error
of every rate, k and seed, the passing k by rate, and a summary line. ``runs/rate_sweep.txt`` keeps the
commands and their summaries.

Alignment
~~~~~~~~~

``align`` is set by reset, by a rising enable and by every write of ``PERIOD``. While it is 1, the NCO runs
with ``corr = dper = 0`` and n is forced to 0. Alignment happens in the stage-2 cycle of the first word that
has a valid slot while ``align`` is 1. With t0 the time of slot 0, ``c'_j = t0 + (P >> 1) + j*P`` and m the
smallest j in 0 to 4 with ``c'_j >= 16.0``, the NCO loads ``Cn = c'_m - 16.0``, keeps P and clears
``align``. That word emits no bits, and words after it are loop-valid. Alignment also clears the lock
detector (lock 0, window empty, timeout counter 0). The clear takes effect in the cycle in which the word
before the alignment word has its stage-3 update, so ``rec_lock`` is 0 for both of these words.

In the cycle in which a ``PERIOD`` write takes effect, P is loaded with the written value and C is updated
normally. ``align`` is 1 from the next cycle, so corrections still in flight are dropped.

The command stream crosses clock domains, so the word in which an enable or a ``PERIOD`` write takes
effect is known only to within two cycles (interface specification, sections Command packets and
Configuration bus). From the alignment edge on, the output is a function of the
samples alone. A testbench that compares bits exactly therefore issues such a write while the channel is
idle and starts the transitions afterwards.

Lock detector
~~~~~~~~~~~~~

For each loop-valid word, ``asum`` is the sum of the magnitudes of the valid slots' errors and ``ecount``
the number of valid slots. They are added to a window of ``wsum`` (u32, saturating) and ``wcount``
(0 to 127). When ``wcount`` is 64 or more after the addition, ``mean = wsum >> 6``, lock becomes
``mean < LOCK_THRESHOLD``, and the window is cleared. Because every error is clamped to 8.0 samples, at
most 65 errors reach the window before it is cleared, so ``wsum`` stays below 2^22 and never saturates.
The RTL holds it in 22 bits.

``quiet`` (u16, saturating) counts the recovered bits since the last word with an edge. A loop-valid word
without a valid slot adds its n, and a word with a valid slot sets it to 0. When ``quiet`` exceeds
``LOCK_TIMEOUT``, lock becomes 0 and the window is cleared. Words that are not loop-valid leave all lock
state unchanged, apart from the clear at alignment. ``rec_lock`` of word w is the lock value after the
stage-3 update of word w.

Enable and disable
~~~~~~~~~~~~~~~~~~

Every lane has one clock gate (``clock_gate``) on its datapath, enabled by its enable bit. The edge, interval,
phase, sampling, loop filter, NCO and lock units run on the gated clock. The lane registers, the ``cfg_``
response, the ``hs_`` access to the SRAM with its clear and write path, and the partition output register
run on the ungated clock, so a disabled lane can be read, written, scanned and enabled again.

The gate is also open while the lane is in reset. The datapath flops then see clock edges during reset, so
a two-state simulation that starts from random flop values and applies the reset only at clock edges still
resets them. Without it a lane that was never enabled kept random ``PHASE`` and lock state.

While a lane is disabled, its partition output register holds ``rec_bits``, ``rec_count`` and ``rec_lock``
at 0, and its C and P keep their values. A ``PERIOD`` write to a disabled lane loads P and leaves C
unchanged. A rising enable clears the lock state, ``gap_valid`` and ``prev``
and sets ``align``. Words that were in the pipeline when the lane was disabled are discarded, so after the
enable rises ``rec_count`` and ``rec_lock`` stay 0 until the first word that entered stage 2 after it
reaches the output.

Histogram
---------

Each lane owns one ``RM_IHPSG13_2P_256x16_c2_bm_bist`` behind the wrapper ``hist_ram``. Port B reads and
port A writes, and the macro resolves no conflict between them. Its read data arrives 5.1 ns after the
clock edge at the slow corner, which leaves about 1.6 ns of the 7.5 ns period after 5% derate, the setup
uncertainty and the capturing scan flop's setup. The read data is therefore registered by flops within about
50 um of the read data pins, before any logic. The BIST pins are held inactive, ``A_DLY`` and ``B_DLY`` are
tied to 1, and the byte mask is all ones on writes.

Update
~~~~~~

An update of bin b from stage 2 runs in three cycles.

.. list-table:: Histogram update
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Action
   * - c
     - bin b read on port B
   * - c+1
     - read data registered next to the SRAM
   * - c+2
     - ``new = min(old + 1, 65535)`` written on port A

The read in cycle c misses the writes of the two previous updates, so ``old`` is forwarded. If update u-1
(written in cycle c+1) has bin b, its new value is used. Otherwise, if update u-2 (written in cycle c) has
bin b, its new value is used. Otherwise the registered read data is used. Counting is allowed while the lane
is enabled, not frozen, not saturated and not clearing.

Saturation
~~~~~~~~~~

When a written value reaches 65,535, ``hist_sat`` is set and the lane issues no further updates until its
``hs_freeze`` falls at the end of a scan or a histogram clear starts. Either clears ``hist_sat``. The ratios
between bins are therefore kept, and the search still finds the right peaks.

Freeze and read
~~~~~~~~~~~~~~~

A rising ``hs_freeze`` stops new updates at once. Updates already issued complete, and the forwarding state
is flushed, so no update issued after the freeze ends uses a value from before it. A word counts in its
stage-2 cycle. With ``hs_freeze[n]`` rising in port cycle t, a word counts if its stage-2 cycle is t+1 or
earlier. With ``hs_freeze[n]`` falling in port cycle t, counting resumes with the word whose stage-2 cycle is
t+2, or t+3 if ``hist_sat`` was set. The search engine then
reads each bin once through the partition's ``hs_`` port. The lane writes 0 to the bin on port A two cycles
after its read on port B, never in the cycle of the read. The waiting times around a freeze are specified
with the ``hs_`` protocol in the interface specification.

Clear
~~~~~

After reset, on a write of 1 to ``CTRL.clear`` and on every write of ``BIN_SHIFT``, the lane writes 0 to
bins 0 to 255 on port A, one per cycle (256 cycles, ``clearing`` = 1), and then counts. For a write in port
cycle t of the ``cfg_`` bus, ``clearing`` is 1 from cycle t+3 to t+258 and bin b is written to 0 in cycle
t+6+b. Words whose stage-2 cycle is t+2 or earlier are counted before their bins are cleared, so none of
them remains. Every word in stage 2 while ``clearing`` is 1 clears ``gap_valid``, so the first interval
counted after the clear starts at an edge of a word whose stage-2 cycle is t+259 or later.
A clear requested during a clear restarts it. A clear also flushes the forwarding state and clears
``hist_sat``. An ``hs_`` read of a lane that is clearing returns 0, reads nothing and leaves the clear
running, so the clear is never delayed and a scan never sees the SRAM's contents from before the first
clear after power-up.

A histogram holds whatever the channel carried since its last clear or scan. After a change of signal, the
histogram is cleared, and a rescan is requested only once at least 10,000 words and 1,000 counted intervals
have passed since the clear ended. The seeding accuracy of section Rated baud rate holds from there on.

Rate search engine
------------------

The engine (``rate_search``) is started by a ``RESCAN`` command with a lane mask. It visits the lanes of the
mask in increasing order, reads each histogram once, finds up to eight peaks while the bins stream in, and
computes the unit interval from their centroids. The arithmetic of one lane overlaps the read of the next.
The reference model implements the same arithmetic, and the engine matches it bit for bit.

The settings ``SEARCH_THRESHOLD``, ``SEARCH_MIN_COUNT`` and ``SEARCH_TOLERANCE`` are captured when a rescan
starts and hold until it ends. The top keeps shadow copies of each lane's enable and k, updated on every
granted write of ``CTRL`` or ``BIN_SHIFT`` by either master. A lane whose enable shadow is 0 when the engine
comes to it is skipped and reported neither as seeded nor as without estimate. The lane's k is captured
from its shadow when its read starts.

Sequence
~~~~~~~~

For each enabled lane the engine:

1. raises the lane's ``hs_freeze``,
2. issues the first ``hs_read`` no earlier than ``FREEZE_DRAIN`` cycles later,
3. reads bins 0 to 255 in 256 consecutive cycles, each read clearing its bin,
4. takes the read data on ``hs_valid``, whatever the latency,
5. computes the estimate, then requests a ``PERIOD`` write on its seed port or decides not to seed,
6. lowers ``hs_freeze`` two cycles after the seed write is granted, or two cycles after the decision not to
   seed.

The estimate needs all 256 bins, so ``hs_freeze`` always falls after the last read's data has returned. The
next lane is frozen as soon as the last read of the current lane has been issued, so two lanes can be
frozen at once, the one being read and the one whose estimate is still being computed or waiting for its
seed to be granted. A rescan ends with a one-cycle ``done``, and its result (lanes seeded, lanes without
estimate) holds until the next start.

Peaks
~~~~~

A peak is either a five-bin window around a local maximum or a run of bins. The engine finds both kinds side
by side as the bins stream in, and the first window peak of a lane decides which kind it keeps: at bin 8 or
above the lane's peaks are its runs, below bin 8 its windows. A run holds every count of one multiple
however wide jitter spreads it, while the runs of neighbouring multiples merge where the unit interval lies
below about 6 bins. The window stays apart down to 3 bins but holds only part of a wide peak. The first
window peak lies at the one-interval gaps. A run that becomes a peak holds a window peak, found before the
run ends, so the choice is made before any peak is kept. The one exception is a run closed at 64 bins on a
rising slope, whose first window peak lies beyond bin 58, so that such a run selects runs itself.

Bins are taken in increasing order, with h(b) the count of bin b. Bin 255 holds the gaps beyond the histogram
and is taken as 0, and so are bins outside 0 to 255.

A bin b in 0 to 254 starts a window peak when ``h(b) > SEARCH_THRESHOLD``, ``h(b) > h(b-1)`` and
``h(b) >= h(b+1)``. A flat top of equal bins therefore starts its peak at its first bin. For a window peak at
bin b, with ``w(j) = h(b-2+j)`` for j = 0 to 4:

.. list-table:: Window peak arithmetic
   :header-rows: 1
   :widths: 22 58 20

   * - Quantity
     - Definition
     - Width
   * - total
     - ``w(0) + w(1) + w(2) + w(3) + w(4)``
     - 19 bits
   * - moment
     - ``w(1) + 2 w(2) + 3 w(3) + 4 w(4)``
     - 20 bits
   * - offset
     - ``floor(moment * 4096 / total)``, 0 to 4.0
     - 15 bits
   * - centroid in bins
     - ``b * 4096 + offset - 8192``, never negative
     - u8.12
   * - centroid in samples
     - ``((centroid in bins + 2048) << k) - 2048``
     - u15.12

A run starts at a bin above the low level ``SEARCH_THRESHOLD >> 2``. Its level is then the larger of the low
level and ``L >> 4``, with L the largest bin of the run before the bin being tested, and the run holds every
later bin up to the last bin above its level before four bins in a row at or below it. Its window adds three
bins at each end, so it ends three bins after that last bin. Three empty bins follow bin 255 in the stream,
so that a run still open at bin 254 is closed. A window that reaches 64 bins is closed there, and a bin
above the low level after it starts a new run. A run becomes a peak only if one of its bins lies above
``SEARCH_THRESHOLD``. The low level keeps the sparse flanks of a wide peak in its centroid on both sides, and
a bump on a flank inside its peak. The sixteenth of the largest bin ends the run of a tall, narrow peak
before the tails of the next multiple, which at a unit interval of 8 bins lie three empty bins away and can
hold more counts than the low level.

A run whose window ends at bin 255 or later was still open at the end of the histogram. Its bins can be the
lower tail of a multiple whose gaps reach bin 255, and its centroid then lies short of that multiple. Such
a run becomes a peak only when no run became a peak before it in the lane, as for a lone channel whose
one-interval gaps end just below bin 255. For a run whose window has n bins and ends at bin e, with
``w(j) = h(e-j)``:

.. list-table:: Run arithmetic
   :header-rows: 1
   :widths: 22 58 20

   * - Quantity
     - Definition
     - Width
   * - total
     - sum of ``w(j)`` for j = 0 to n-1
     - 22 bits
   * - moment
     - sum of ``j w(j)`` for j = 0 to n-1
     - 27 bits
   * - distance
     - ``floor(moment * 4096 / total)``, 0 to 63.0
     - 18 bits
   * - centroid in bins
     - ``e * 4096 - distance``, never negative
     - u9.12
   * - centroid in samples
     - ``((centroid in bins + 2048) << k) - 2048``
     - u15.12

The centroid in samples applies the mean interval of a bin, ``(b + 0.5) * 2^k - 0.5``, to the fractional
bin. The moment of a run is kept from the window's last bin, so the run adds the running total to it at each
bin and needs no multiplier. A centroid is the mean of its window's counts and lies at or below bin 254, so
it fits the period's format, whose largest value is 32,575.5 samples. Peaks are kept in increasing bin order,
and only the first eight. ``SEARCH_MIN_COUNT`` is compared with a peak's total.

Unit interval
~~~~~~~~~~~~~

The shortest centroid is the reference, the first in peak order if two are equal. The ratio of every
centroid to it is computed once, as ``floor(centroid * 4096 / shortest)`` with 10 integer and 12 fraction
bits, and is exactly 4096 for the reference. The shortest centroid is at least 2.0 samples for a valid
estimate, so every ratio is below 582.

A centroid is the mean of its window. A later peak's window never lies below an earlier one's, and where two
windows of runs overlap, the bins that they share lie above every other bin of the earlier window and below
every other bin of the later one. Centroids and ratios therefore never decrease in peak order, and the
shortest centroid is the first. The
spacing of a peak is its ratio less the ratio of the peak before it, and the spacing of the first peak is
its ratio (4096). Each peak is tested by its spacing, so that an error in the reference adds to each test
in proportion to the spacing and not to the multiple. A first centroid 2% long would otherwise put the
eighth multiple 0.16 of a unit interval off.

The candidates are ``shortest / d`` for d = 1 to 4, tried in that order, and the first that passes is taken,
which is the largest unit interval. Candidate d passes when every kept peak has ``f = (d * spacing) mod 4096``
with ``min(f, 4096 - f)`` at most the peak's tolerance. The tolerance is ``SEARCH_TOLERANCE`` where
``d * spacing`` is below 1.5 (6,144). From there on the spacing spans two unit intervals or more and carries
twice the reference's error, so the tolerance is doubled, up to a quarter of a unit interval (1,024). A
``SEARCH_TOLERANCE`` above that is kept as set, so that a tolerance chosen to tell the candidates apart still
does. The multiple of each peak is the running sum, in peak order, of ``floor((d * spacing + 2048) / 4096)``,
so an exact half rounds up, and every m is at least 1.

Consecutive peaks with the same multiple are parts of one peak, such as a sparse bin above the threshold four
bins or more beyond the flank of a wide peak, which forms a run of its own. Of such peaks only the one with the
largest total enters the sums, the first of equal totals. The unit interval is a weighted least-squares fit
through the origin. The peaks that enter it are numbered i = 0, 1, ... in increasing multiple, and peak i
has the weight 4^i:

.. code-block:: text

   P = sum(4^i * m * centroid)
   S = sum(4^i * m * m)
   UI = floor(P / S)

in u15.12, with sums of 57 and 43 bits. While S is 2^27 or more, P and S are both shifted right by one bit,
truncating, so that S fits the divider. That needs a multiple above 78, and changes UI by less than two
units in the last place. A centroid can lie off by up to half a bin (section Peaks), and with little
jitter the gaps of every multiple can sit at the same end of their bins, so that every centroid lies off the
same way. Divided by its multiple, that error is smallest at the highest multiples, which the weights favour.
UI cannot exceed the largest centroid divided by its multiple, so it is always below 2^27 and the upper end
of the period's range never refuses a lane.

Seeding
~~~~~~~

A lane gets no estimate, and no ``PERIOD`` write, when no peak was kept, when no kept peak has a total of
at least ``SEARCH_MIN_COUNT``, when the shortest centroid is below 2.0 samples, when no candidate passes, or
when UI is below 3.92 samples. Noise in the centroids of a channel at the top rate gives estimates just
below 4.0, so the lower limit is 4.0 less 2%.

.. list-table:: Seed value
   :header-rows: 1
   :widths: 30 30 40

   * - UI (u15.12 code)
     - Samples
     - Result
   * - below 16,057
     - below 3.92
     - no estimate
   * - 16,057 to 16,383
     - 3.92 up to 4.0
     - seeded with 16,384 (4.0)
   * - 16,384 and above
     - 4.0 and above
     - seeded with UI

A seed is a ``cfg_`` write of ``PERIOD`` through ``cfg_arbiter``, so the lane aligns its phase to its next
edge. The results of a rescan are sent in a ``RESCAN_DONE`` status packet and kept in ``RESCAN_RESULT``.

Structure
~~~~~~~~~

.. list-table:: Units of the engine
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Work
   * - ``search_sequencer``
     - lane order, freeze, drain count, read addresses, release of each lane, result flags
   * - ``peak_finder``
     - five-bin window on the read data, peak test, total and moment, the run beside it, its total and
       moment, and the lane's choice between them
   * - ``centroid_unit``
     - queue of up to eight peaks, centroid divider (15 quotient bits, or 18 for a run, one a cycle),
       conversion to samples, and a bit for each pair of peaks that tells which total is larger, made while
       the lane is read
   * - ``peak_buffer``
     - two banks of eight centroids and spacings, one filled while the other is used
   * - ``estimate_unit``
     - shortest centroid, ratios, spacings and multiple test, the peak of each multiple that enters the
       fit, least-squares sums, range and seed
   * - ``serial_divider``
     - shared restoring divider, one quotient bit a cycle (22 bits for a ratio, 27 for the unit interval)
   * - ``serial_multiplier``
     - shift and add over the bits of m, accumulating ``m * centroid`` and ``m * m`` with two more shifts for
       each peak before, and halving both sums

The centroid divisions run while the lane is still being read, so the shared divider carries only the
seven ratios and the final division of each lane.

Rescan time
~~~~~~~~~~~

The read sets the pace as long as the arithmetic of a lane is shorter than the read of the next.

.. list-table:: Engine timing
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Cycles
   * - first ``hs_read`` after ``hs_freeze`` rises
     - 6
   * - read of one lane
     - 256, and two empty bins
   * - centroid of one peak
     - 16 for a window, 19 for a run
   * - ratio of one peak
     - 24
   * - weighted sums of peak i of the fit
     - 3 plus 2i plus the bit length of m
   * - halving of the sums before the final division
     - 1, and 1 for each halving
   * - final division
     - 29
   * - arithmetic of a lane with eight peaks and multiples up to 8
     - about 260
   * - rescan of 16 lanes with eight peaks each
     - 4,555
   * - rescan of 16 lanes with eight peaks at multiples up to 122
     - 5,491

The read of a lane pushes two more empty bins to close a run that ends at bin 254, and the run's test
follows the window by one cycle. A run's centroid takes three cycles more than a window's. The conversion of
a centroid to samples takes one cycle more, which adds one cycle to the end of each lane. A lane whose peaks
are runs therefore takes at most 2 + 1 + 8 x 3 + 1 = 28 cycles more than the table gives, and a lane whose
peaks are windows 4 cycles more. The fit holds each peak
until the next multiple starts, which adds one cycle to a lane whose last peak has a multiple of its own. The
table's totals leave out the weights of the fit, which add 2 x (0 + 1 + ... + 7) = 56 cycles to a lane with
eight peaks in the fit, and the halving, which adds one cycle, and two more for eight peaks at multiples up
to 122. A rescan of all 16 lanes takes
about 4,900 cycles for the workload, and at most 5,491 + 16 x (29 + 59) = 6,899 in the worst case of eight
peaks with large multiples on lanes whose peaks are runs, at any k, against the limit of 8,000 (a margin of
14%).
Fewer peaks or skipped lanes make it shorter. The testbench's workload run measures it and prints ``FIGURE rescan_cycles``.

Control interface
-----------------

The command and status streams are 32-bit valid/ready interfaces on ``clk_ctrl``. Each crosses to
``clk_core`` through an asynchronous FIFO of eight words with Gray-coded pointers (``async_fifo``, with
``sync_2ff`` synchronizers). The write side stores its input word in the free slot at the write pointer on
every cycle with room, and a push only moves the pointer on, so that the valid input drives no write enable
and selects between two full tests formed from registers. Packets are parsed and executed in the core domain, in order of arrival. The
packet parser (``cmd_parser``) drops every word that is not a valid header where a header is expected and
counts it in ``DROPPED``. The executor (``cmd_exec``) issues lane register accesses on the partitions'
``cfg_`` buses, top register accesses and rescans. The status packer (``sts_packer``) builds the status
packets. The executor and the search engine share each partition's ``cfg_`` bus through ``cfg_arbiter``,
with priority for the engine. The packet formats, the register maps and the outcome of every conflict are
given in the interface specification.

Clocks and resets
-----------------

Clocks
~~~~~~

All logic runs on ``clk_core`` except the stream side of the two FIFOs, the command and status ports and
the control-domain reset synchronizer. The two clocks are asynchronous, and every crossing goes through
``async_fifo`` or ``sync_2ff``. The partitions receive ``clk_core`` on their east edge. Clock nets above the
last buffer level run on Metal4 and Metal5 in the partitions and on Metal5 and TopMetal1 at the top. A
partition is 2.89 mm long, so its tree is balanced for the port registers at both ends, the input registers
at the west of each lane and the output and ``cfg_``/``hs_`` registers at the east edge. The tree builder
joins an outlying cluster of sinks to the nearest branch point of its tree by one long wire, which left
lane 3's input registers 0.6 ns late in the third pass. After the tree is built, a leaf buffer of port
registers that is more than 0.25 ns later than the mean at the slow corner is therefore fed from the buffer
after its clock gate by a chain of ``sg13g2_buf_16`` repeaters, one every 350 um.

Resets
~~~~~~

``rst_core_n`` and ``rst_ctrl_n`` are active low. Each is synchronized in its own domain by
``reset_sync`` (two flops, asynchronous assertion, synchronous release). A handshake between the domains
(``reset_handshake``) makes sure that each side sees every reset of the other:

* ``rst_core_n`` is first brought into the control domain through a two-flop synchronizer. While the
  ports may be open, the control-domain flag ``core_masked`` hides the pin from the core domain's
  ``reset_sync``. When the synchronizer shows the pin low, ``cmd_ready`` and ``sts_valid`` fall and
  ``core_masked`` falls at the same ``clk_ctrl`` edge, and the pin then asserts the core reset, so the core
  is never reset while a port could still take a word. A core reset therefore acts only if ``clk_ctrl``
  runs while ``rst_ctrl_n`` is high, and ``rst_core_n`` must stay low for at least five ``clk_ctrl``
  cycles. While ``rst_ctrl_n`` is low, ``core_masked`` is held at 0 and a core reset acts at once.
* The control domain's run flag is brought into the core domain and clears, synchronously, the core side
  of both FIFOs, the packet parser, the executor and the status packer, and it stops the executor's grants
  on the ``cfg_`` bus.
* The control side raises ``core_masked`` only after it has seen the core side cleared and running again,
  and opens the ports two ``clk_ctrl`` edges later, if the pin's synchronizer still shows the pin high.
  A reset of either domain, however short, therefore leaves both sides of both FIFOs empty.

The partitions receive the synchronized core reset on ``rst_n`` and pass it through a local pipeline of two
flops before it reaches the lanes. ``test_mode`` bypasses all of this. The pins then drive the resets of
their own domains directly, and ``core_masked`` no longer gates the core reset.

The pin is asynchronous, so it can fall just before ``core_masked`` rises at the end of a handshake. The
core ``reset_sync`` then sees a pulse on its asynchronous input, as short as the timing allows, and may
reset the core in part. The two edges between the mask and the ports let the pin's synchronizer see the
fall first, so the ports stay closed, ``core_masked`` falls again within two edges, and the core is reset
in full before they can open. A pin that falls after the mask has risen is hidden from the core until the
ports have closed, as at any other time.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Logic reset or cleared
     - Logic kept
   * - ``rst_core_n``
     - every lane (registers to reset values, enable 0, NCO at P = 16.0, histogram cleared after the
       release), the search engine with a rescan in progress, the shadows, the top registers, and both
       FIFOs, the parser, the executor and the packer
     - the control domain's synchronizers, which reopen the ports after the release
   * - ``rst_ctrl_n``
     - the control side of both FIFOs, and through the run flag the core side of both FIFOs, the parser,
       the executor and the packer
     - the lanes, their registers and histograms, the search engine with a rescan in progress and its
       seed writes, the top registers, and a ``RESCAN_DONE`` still to be sent

A reset of ``rst_ctrl_n`` alone can cut a packet. Every ``cfg_`` request is a single cycle, and the
executor stops before its next one, so a multi-word write has written some of its registers and not the
rest, but never part of one register. The logic that drives the ``cfg_`` and ``hs_`` buses is never cleared
by an asynchronous assertion in the middle of a request. A core reset reaches it only through the top's
synchronizer, together with the partitions, and a control reset only as a synchronous clear.

No port accepts a transfer while the logic behind it is in reset. The command and status ports close
before a core reset acts and stay closed until both domains run again, and then one ``RESET`` status packet
is sent. The partitions accept no ``cfg_`` or ``hs_`` request while their local reset is asserted, and the
top issues none until their pipeline has released, because the handshake takes longer. The behaviour at
the ports, the shortest reset pulse and the first cycle in which a transfer is accepted are given in the
interface specification.

Scan and test
-------------

Scan is full scan with mux-D flops (``sg13g2_sdfrbpq_1``), inserted by the flow. Each partition has eight
chains on ``clk_core``. The top has four, chains 32 to 34 on ``clk_core`` and chain 35 on ``clk_ctrl``. No
chain crosses a clock domain, so no lockup latch is needed. The SRAMs are not on the chains, and the flops
that capture their read data are.

.. list-table:: Test modes
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core`` 7.5 ns, ``clk_ctrl`` 10 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns, scan ports timed at half the period each way

``test_mode`` bypasses every reset synchronizer and the partitions' reset pipeline, so the raw reset pin
drives the flops' resets and a value shifted through those flops cannot reset logic in mid-shift. The clock
gate of every lane has ``scan_en`` on its test enable, so every lane shifts whatever its enable bit holds.
The flow balances the chains of a clock domain. The top's chain on ``clk_ctrl`` holds only the control
domain's flops (the command FIFO's storage and the stream side of both FIFOs), so it is shorter than the
other three.

Latency budget
--------------

A latency counts from cycle 0, in which the word is at ``smp_data``, to the first cycle in which its result
is seen.

.. list-table:: Latencies
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Cycles
     - Limit
     - Margin
   * - sample word to phase correction in the NCO
     - 5
     - 5
     - 0
   * - sample word to recovered bits at ``rec_*``
     - 6
     - 8
     - 2

The phase correction has no cycle to spare, so no stage may be added ahead of the NCO. The recovered bits
have two cycles of margin, which may be spent on pipelining the long sample and output wires of a
partition, on every lane equally. The output latency is printed by the testbench as
``FIGURE output_latency_cycles``.

Verification
------------

The reference model implements the lane and the search engine bit for bit as specified here. The
self-checking testbench drives the top level only, through its ports, and is written from this
specification and the interface specification. It is run with Verilator in two-state mode, one run per
``+test`` name, and each run ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``workload``
     - 16 channels from 4.0 to 100 samples a bit with jitter, counted, rescanned while register traffic
       shares the ``cfg_`` bus, seeded within 1% and locked. It prints ``FIGURE rescan_cycles`` (limit 8,000)
       and ``FIGURE output_latency_cycles``, and gives the activity for power.
   * - ``lanes``
     - recovered bits, counts and lock of all 16 lanes against vectors from the reference model, bit-exact,
       from 4.0 to 100 samples a bit with jitter, including a channel faster than the period floor with
       ``PERIOD`` written below 4.0, and register writes during a pause, among them a lane disabled and
       enabled again with no ``PERIOD`` write. A second pause writes new ``LOOP_GAIN``, ``LOCK_THRESHOLD``
       and ``PERIOD`` values, and a last segment runs 14 lanes at 4.0 to 5.3 samples a bit with phase steps
       of half a period and rates 1% to 6% off the written period, and one at 33 samples a bit with steps of
       a fifth of a period, compared bit-exact but not for lock. Proportional gains of 0 and 1 drive the
       correction to its limit. A fourth segment, after a third pause, gives lane 3 an integral gain of 1
       and a period of 19.0 samples, which two early edges cut to 7.0 while the phase still advances by
       19.0, so that the next word starts with C at 16.25 and its edge must be measured against candidate 0.
       ``PERIOD`` and ``LIMITS`` are compared after the vectors.
   * - ``reset_core``
     - a core reset in the middle of a packet and of a rescan, the ports during the reset, reset values of
       every register, and a command taken in the first cycle with ``cmd_ready`` after the reset
   * - ``reset_ctrl``
     - two control resets, one in the middle of a held status packet, while locked lanes keep running and
       keep their registers. Then four control resets at one phase of both clocks, each cut by
       ``rst_core_n`` 5 to 35 ns before its ports reopen, with a check that neither port is open once the
       core reset has cleared the lanes' outputs. Then a ``RESCAN_DONE`` held by ``sts_ready`` at 0 across a
       control reset: alone, behind two ``STATUS`` responses, cut after its header, and two rescans reset
       during the second and after both. Each must follow the ``RESET`` packet in full and in order, and one
       taken in full before the reset must not come again
   * - ``backpressure``
     - every bit of the fields of ``SEARCH_THRESHOLD``, ``SEARCH_MIN_COUNT``, ``SEARCH_TOLERANCE`` and of each
       lane's ``BIN_SHIFT``, ``LOOP_GAIN``, ``PERIOD``, ``LOCK_THRESHOLD`` and ``LOCK_TIMEOUT`` written as 1
       and read back as 1, with the bits outside the fields read as 0; ones written outside the fields of
       other values, read-only registers, address wrap, dropped header words, and 300 random reads of those
       values with ``sts_ready`` mostly low
   * - ``saturate``
     - a saturated bin stops counting, the rescan still seeds the right period, the scan clears
       ``hist_sat``, and ``CTRL.clear`` and ``BIN_SHIFT`` writes clear the histogram
   * - ``disable``
     - a disabled lane answers, keeps registers written while disabled, is skipped by a rescan, outputs 0,
       and aligns and locks again after enable
   * - ``idle``
     - an empty histogram, k = 7 at 4,300 samples a bit, estimates near the 4.0 floor, ``SEARCH_MIN_COUNT``
       on both sides, and a rescan held behind a running one
   * - ``freeze``
     - back-to-back updates of one bin while the lane is frozen and read, and a clean histogram after the
       scan
   * - ``lock``
     - lock drops after ``LOCK_TIMEOUT`` bits without an edge, never rises without a signal or at a
       constant level, and returns with the signal. Then a locked lane is aligned by a single edge after a
       ``PERIOD`` write, with the edge moved by a cycle in each of 48 trials: ``STATUS`` reads 0x19 before the
       alignment and 0x10 after it, never 0x11, and with ``CTRL`` = 0 written right after ``PERIOD`` it reads
       0x00 once the lane has aligned, or 0x09, never 0x01
   * - ``test_mode``
     - both resets with ``test_mode`` at 1, which act on the raw pins, while ``scan_in`` changes in every
       cycle with ``scan_en`` at 0. ``scan_out`` is not checked, since its value outside shift is not
       specified. Lane 7 then tracks a channel at 8.25 samples a bit with a correction in every word, and a
       core reset comes while ``clk_core`` is stopped. Lanes 0 to 7, enabled after it with no signal, must
       read ``PERIOD`` 1.0 in 16.16, ``PHASE`` 0, ``STATUS`` 0x18 and ``LIMITS`` 0
   * - ``search``
     - a first rescan of 16 lanes given by their bin counts at the reset settings, each seeded with the
       exact model value: seven histograms of channels inside the rule for k (16,550, 16,650, 11,000 and
       27,160 samples a bit at k = 7, 24.63 at k = 0, 92.5 at k = 2 and 49.42 at k = 1), also within 1%, and
       nine at the limits of the peak rules (first window peaks at bins 7 and 8, lone runs whose windows end
       at bins 256 and 257, a tall peak at 8 samples a bit whose tails bridge three empty bins, runs with no
       bin above the threshold, a run qualified only by the bin that fills its 64-bin window, a window ending
       at bin 255 after a run, and a run closed at 64 bins before the first window peak). Then unit
       intervals of a half and a third of the shortest peak, bins of 2 to 8 samples, and a
       ``SEARCH_TOLERANCE`` on both sides of a miss. A lane whose first centroid is 2% long (25.5 against
       multiples of 25 up to 200) is seeded with the exact model value, three channels at 6.4 samples a bit
       with jitter within 1%, two lanes whose spacings pass only the third candidate at a tolerance of
       0x7F8 with the exact model value, a spacing of 32 unit intervals, and a lane with an edge in every
       word. Then five slow channels at k = 7, 17,000 to 28,452 samples a bit, and one at 31,000 whose
       run's window ends past bin 255, each a list of 47 intervals with 2.3% jitter, seeded with the exact
       model value and within 1%, at a threshold of 0 and a minimum count of 16. A seventh at 26,000 samples
       a bit holds at a twentieth of the count a histogram whose lone bin, four empty bins before the
       one-interval peak, forms a run of its own at a threshold of 0, and a lane at k = 4 holds exactly a histogram of
       139.2 samples a bit whose fifth multiple stays at the threshold. Both are seeded within 1%. A last
       rescan seeds a lane whose first two peaks share a multiple with the larger one kept, leaves without
       estimate a lane whose ninth peak alone reaches the minimum count, and seeds the third candidate with
       a last spacing 8/4096 short of rounding up, in each bank of the peak buffer, with the exact model
       values. Last, twelve lanes at 100 and 201 samples a bit (k = 0) check that a ``GWRITE`` of a search
       setting while a rescan runs leaves that rescan at the settings it captured: each setting is written
       right behind a ``RESCAN`` of three lanes, a ``STATUS`` behind the write must show the rescan busy, and
       the three lanes must be seeded with the exact model value. The register then reads the new value,
       and in the next rescan a fourth lane is left without estimate by it: a threshold of 0x8000 (bit 15
       alone), a minimum count of 0xFFFFF and a tolerance of 16/4096. It prints
       ``FIGURE slow_seed_error_pct``

Every run also checks at every cycle that ``rec_count`` is at most 4 with no bits beyond it, that no
status word is withdrawn while ``sts_ready`` is 0, that the ports are closed during either reset, and that
``cmd_ready`` returns within 16 ``clk_ctrl`` cycles of the last release.

The testbench does not reach the scaling by k in the search engine or an idle lane 4. It reaches the
correction limit in both directions, and whether it reaches the phase and period limits of a single lane has
not been measured. The sign-off mutation test of the top catches 28 of 30 mutants (bar 26) and 20 of 20 in
control logic (bar 14) with the bench of commit a058d90, and that of the partition catches 30 of 30 and 20
of 20 (eighteenth pass). The top's survivor 32 inverts bit 11
of the first candidate's lower-limit sum in lane 0, of which only the sign is read. It changes that sign only
where the phase lies 31 to 32 samples past half the period, and there the lower limit is taken either way.
The lead limit check proves that the phase detector with the inversion equals the RTL for every input and
state, and fails with bit 16 inverted in its place. The top's survivor 25 swaps the bypass of the reset
synchronizer of the ``RESCAN_DONE`` departure toggle, so the toggle leaves reset two ``clk_ctrl`` edges early
in the functional mode. The status port is closed for at least three edges after a release of a
``rst_core_n`` pulse of the specified length, so no data word can leave in those two edges, and only a
shorter pulse tells the mutant apart. Coverage is 99.5% of lines and 98.5% of branches at the top with
that bench, and 100% and 98.4% in the partition. The scan shift simulation and the four-state simulation after reset are among the
project's own checks. So is the reset fanout check, which reads the partition's RTL with ``test_mode`` at 0
and proves that ``rst_n`` reaches only the asynchronous resets of the two-flop reset pipeline, which loads 1
and then its first stage on ``clk_core``. The hold false path into the partitions' ``rst_n`` pins rests on
that structure. The scan tie-off check proves on the RTL of both levels that every ``scan_out`` bit is 0,
since the chains exist only after placement.

Floorplan
---------

Data flows west to east in every lane, so each partition is a strip whose west edge faces the die's west
edge. A narrow column of rows along the core's west edge holds the buffers of the sample ports, and the
strips lie 10.88 um east of it. Samples pass their buffer and enter a partition next to their ports, and never
cross a channel. The four strips are stacked with ``u_quad0`` at the south. The top's own logic fills a
column east of the strips over the full height, and the stream, clock, reset and scan ports are on the south
edge under it. The process monitor's keep-out
takes the column's north-east corner. All 128 recovered-bit ports sit on the east edge just below it, so
the recovered bits of the lower partitions run north through the column.

.. code-block:: text

   +--+------------------------------------------------------+-------+
   |b | u_quad3  lanes 12-15                                 | keep- |
   |u +------------------------------------------------------+ out   |
   |f | u_quad2  lanes 8-11                                  | rec_* |
   |f +------------------------------------------------------+       |
   |e | u_quad1  lanes 4-7                                   | top   |
   |r +------------------------------------------------------+ logic |
   |s | u_quad0  lanes 0-3                                   |       |
   +--+------------------------------------------------------+-------+
   west: smp_data        south: streams, clocks, scan         east: rec_*

Inside a partition the four SRAMs stand in a row along the north edge in R0, with their signal pins on
their south edge facing the lane logic below. Lane 0 is at the west end and each lane takes a quarter of the
core width (720.36 um), with its SRAM centred over it. Global placement runs twice. The first holds each
lane's loop (edge slots, phase detector, filter and NCO) in a box under its SRAM, about 371 x 214 um at a
density of 0.55, and leaves the rest of the logic free. The second removes the boxes and starts from the
first's positions, timing-driven and routability-driven at the usual density, so the boxes spread for
routability while each loop stays near its lane's quarter (run record Lane loop placement). Held in their
boxes to the end, the loops overflowed at global routing, and columns for whole lanes lost 2.2 ns there
(run record Lane placement trials). The samples of lane 3 cross about 2.2 mm inside the partition from the
west edge to its input register (median at x = 2,178 um in the fifth pass's placement). The ``cfg_``, ``hs_``, clock, reset and scan pins are on
the east edge, facing the column.

Cell area
~~~~~~~~~

Utilization is standard-cell area over the core area left after SRAMs, partitions, keep-outs and their
halos. The project's floorplan check measures it at global placement and allows 3 points either side of
the target. The cell counts below are measured. The first synthesis gave about twice the planned 16,000
cells a partition and 12,000 at the top, and the outline was sized from it.

.. list-table:: Cell counts and area (measured)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Partition
     - Top, own logic
     - Run record
   * - cells after synthesis, without buffers and SRAMs
     - 31,378 (2,170 flops)
     - 15,166
     - First synthesis and the edge slot count
   * - cell area after synthesis
     - 390,853 um2
     - 321,790 um2
     - First synthesis and the edge slot count
   * - cell area after detailed placement
     - 429,559 um2
     - 348,102 um2
     - Placement of both levels
   * - utilization at global placement
     - 49.4% (target 52%)
     - 58.0% (target 56%)
     - Placement of both levels

Partition outline
~~~~~~~~~~~~~~~~~

The sites are 0.48 x 3.78 um and the Metal5 pitch is 0.42 um, so 15.12 um holds exactly four rows and 36
Metal5 tracks. The partition pitch (height plus one channel) is a multiple of 15.12 um, and every instance
origin lies on the row and track grids, so all four instances see the top's tracks and bands at the same
phase and share one abstract. The floorplan script tries pitches of 20 to 30 times 15.12 um. For each it
takes the strip width that makes the die twice as wide as tall, with a column of 401 um budgeted east of
the strips, and it keeps the smallest pitch whose synthesized cell area fills at most 52% of the free core
area. That is 27 x 15.12 = 408.24 um.

.. list-table:: Partition outline (as built)
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Value
     - Derivation
   * - pitch
     - 408.24 um
     - 27 x 15.12 um, 972 Metal5 tracks
   * - channel between partitions
     - 20.00 um
     - within the 30 um limit
   * - height
     - 388.24 um
     - pitch less channel
   * - rows
     - 98 (370.44 um)
     - core from y = 7.56 um to 378.00 um
   * - width
     - 2,891.04 um
     - 2 x 1,643.20 um less the column and insets, rounded up to a multiple of 9.12 um
   * - core
     - 2,881.44 x 370.44 um, 1,067,400 um2
     - 4.80 um inset at the west and east
   * - SRAMs with halo
     - 4 x 439.95 x 151.97 um, 267,440 um2
     - 10 um halo at the west and east, 15 um at the south
   * - free core area
     - 799,960 um2
     - core less SRAMs with halo
   * - utilization after synthesis
     - 48.9%
     - 390,853 / 799,960 (estimate, before ties and buffers)
   * - utilization at global placement
     - 49.4%
     - measured

Die and top column
~~~~~~~~~~~~~~~~~~

The top's core holds the four strips at a pitch of 408.24 um, rounded up to whole rows (427 rows,
1,614.06 um), with a margin of seven rows (26.46 um) at the south and north. The die is 3,337.92 x
1,666.98 um, the width rounded to a multiple of 9.12 um so that the Metal2 and TopMetal1 tracks stay in
phase. The margins were widened from four rows so that the die stays twice as wide as tall and the column
keeps its width with the buffer column added. Partition q has its origin at (45.60, 26.46 + 408.24 q) um, on
a multiple of 9.12 um so that the tracks of both levels stay in phase. The gaps between the strips and the
columns were narrowed from 20 um to 10 um, and the west one rounded up to that grid, when the search engine
grew: with 20 um gaps the synthesized cells filled 68.9% of the column, and the clock step's legalization
outside the bands moved cells by up to 287 um.

The buffer column is 25.6 um wide (53 sites) and holds the 256 sample input buffers and the antenna diodes
beside them. Each partition's 64 sample pins lie within 53 um of its height (165.38 to 218.30 um above its
origin). A buffer (``sg13g2_buf_1``) and its diode take 3.36 um of row, so one partition's 64 pairs fill
about nine rows, fewer than the 14 rows beside its pins. The column has no rows under a band, because their followpins could not
reach TopMetal1, and it has one pair of TopMetal1 straps of its own.

.. list-table:: Die and column (as built)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Value
     - Derivation
   * - die
     - 3,337.92 x 1,666.98 um
     - 366 x 9.12 um wide, aspect 2.002
   * - core
     - (9.12, 26.46) to (3,328.80, 1,640.52) um
     - 427 rows
   * - buffer column
     - x 9.12 to 34.72 um
     - 10.88 um from the strips, rows outside the bands
   * - gaps between the strips and the columns
     - 10.88 um west, 10.00 um east
     - kept free of cells
   * - column
     - x 2,891.92 to 3,328.80 um, 436.88 um wide
     - core width less the buffer column, the strips and two channels
   * - keep-out
     - x 3,177.92 to 3,337.92 um, y 1,506.98 to 1,666.98 um
     - 160 x 160 um at the die's north-east corner
   * - keep-out inside the core
     - 20,149 um2
     - 150.88 x 133.54 um
   * - column area for cells
     - 685,001 um2
     - 436.88 x 1,614.06 um less the keep-out
   * - utilization after synthesis
     - 59.2%
     - synthesized cell area over the column area (eighteenth pass, before ties and buffers)
   * - utilization at global placement
     - 56.4%
     - the floorplan check at global placement (eighteenth pass)

The channels hold no cells. They lie within the partitions' halos and carry supply straps and the top's
routing. The outline is fixed at RTL freeze. The top's outline limit leaves room for one more row of pitch,
so a larger cell area is met by narrower gaps to the columns, as above, before the pitch and the die grow
together.

Pins
~~~~

Pins on the west and east edges are on Metal3, which the bands do not restrict, and pins on the south edge
are on Metal2. The samples of partition q enter at the die's west edge at the same height as the
partition's own sample pins, so each sample runs straight across the buffer column, through its buffer, and
over the 10.88 um gap to the partition's pin.

.. list-table:: Pin placement
   :header-rows: 1
   :widths: 35 10 55

   * - Edge and level
     - Pins
     - Span
   * - partition west (``smp_data``)
     - 64
     - in lane order
   * - partition east (``rec_*``)
     - 32
     - upper third of the 388.24 um height
   * - partition east (``cfg_``)
     - 73
     - middle third
   * - partition east (``hs_``, clock, reset, scan)
     - 52
     - lower third
   * - top west (``smp_data``)
     - 256
     - 64 pins level with each partition's own
   * - top east (``rec_*``)
     - 128
     - 32 pins level with each partition's own, on Metal3 at two-track spacing; those of ``u_quad3`` end
       5 um below the keep-out
   * - top south (streams, clocks, resets, test)
     - 146
     - under the column, x = 2,891.92 to 3,332.92 um

Power grid and IR drop
----------------------

The static IR drop limit of 3% per rail is shared out between the levels, since their drops add. The
partition and the top get 1.5% each, 16.2 mV at the slow corner's 1.08 V. Current density stays within the
kit's DC electromigration limits.

A partition has Metal1 followpins, vertical TopMetal1 straps that are its supply pins, and horizontal Metal5
straps that cross the SRAMs' Metal4 supply pins above the band. The top
joins the partitions through horizontal TopMetal2 straps over their TopMetal1 straps and feeds its own
cells through TopMetal1 straps in the column and in the buffer column. The top's TopMetal2 straps are its supply pins and are fed at
the west and east edges of the die.

The currents below are estimates. The SRAMs dominate, at about 19 pJ a port access in the kit's typical
Liberty, with a read and a write in every cycle of a lane with edges. The logic is estimated from the
planned 2,000 flops a partition (2,170 after synthesis) and a switching activity of 0.1.

.. list-table:: Supply current estimate (1.2 V, 133 MHz)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Power
     - Current
     - Remark
   * - four SRAMs of a partition
     - 21 mW
     - 17 mA
     - estimate, typical Liberty only
   * - partition logic and clock tree
     - 9 mW
     - 8 mA
     - estimate
   * - top logic and clock tree
     - 12 mW
     - 10 mA
     - estimate
   * - die
     - 132 mW
     - 110 mA
     - estimate

.. list-table:: Grid
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Layer
     - Straps
     - Use
   * - partition
     - Metal1
     - 0.44 um followpins
     - rows
   * - partition
     - Metal2
     - 0.6 um at 30 um
     - stitches to the rows under a band, beside and between the SRAMs
   * - partition
     - Metal5
     - 2.5 um at 8 um
     - across the SRAMs' Metal4 supply pins, above the band
   * - partition
     - TopMetal1
     - 2.2 um at 75.6 um
     - vertical straps, the partition's supply pins
   * - top
     - TopMetal1
     - as in the partition
     - the column's own rows
   * - top
     - TopMetal1
     - two of 2.2 um, 6 um apart
     - the buffer column's rows
   * - top
     - Metal2
     - 0.6 um at 30 um
     - stitches to the column's rows under a band
   * - top
     - TopMetal2
     - 3.6 um at 60 um
     - horizontal straps across the die, the top's supply pins, fed at the west and east edges

At the top the 110 mA of each supply are shared by 27 TopMetal2 straps, about 4.1 mA each, fed from both
ends along the 3,338 um die width. A strap has 0.0145 x 3,338 / 3.6 = 13.4 ohm, so the drop at its middle
is 4.1 mA x 13.4 ohm / 8 = 6.9 mV, or 0.64% of 1.08 V, and its current density is 1.1 mA/um against the
kit's 16 mA/um. In a partition the 38 TopMetal1 straps of each supply carry about 0.7 mA each over at
most 30 um from a TopMetal2 crossing, which drops about 0.1 mV.
The rows under a Metal5 band have followpins that cannot reach TopMetal1, because the stack passes through
Metal5, Via4 and TopVia1. They are fed by the Metal2 stitches from the followpins below the band. A stitch
of 102 um serves about 3,100 um2 of cells, and with the partition's whole current spread over its placed
cell area it drops about 0.8 mV. These figures use the kit's room-temperature sheet resistance and estimated
currents, so the sign-off run's IR check decides.

Manufacturability rules
-----------------------

The rules come from the product's yield program. They address layout-dependent opens and bridges, and they
are made by script from the installed kit, tightening it only.

.. list-table:: Manufacturability rules
   :header-rows: 1
   :widths: 25 45 30

   * - Rule
     - Implementation
     - Check
   * - Clock nets above the last buffer level on Metal4 and Metal5 in a partition, on Metal5 and TopMetal1 at
       the top
     - The trunk nets are routed first and alone, with the layers below the trunk layers closed except
       around their pins, and are held fixed while the other nets are routed. Clock trunks on Metal5 keep
       out of the bands and cross them on the vertical layer.
     - every wire and via of a trunk net below the trunk layers, outside the pin access, in the routed
       design
   * - One site of padding on each side of scan flops and of cells with five or more signal pins
     - Padding set on the masters found by query of their pins, before every legalization, including after
       scan insertion, resizing and ECO placement
     - every such instance in the final placement
   * - A quarter of the Metal5 tracks reserved in horizontal bands
     - Routing blockages on Metal5 for signals, clocks and supply straps, and no Via4 or TopVia1 in a band.
       The Metal5 straps of the SRAMs lie outside the bands.
     - no Metal5 shape, Via4 or TopVia1 in a band, in the GDS
   * - Keep-out of 160 x 160 um at the north-east corner, no cells and no Metal1 to Metal4
     - Placement blockage, rows cut, routing blockages on Metal1 to Metal4, pins kept below it
     - placement and GDS

There is one band per partition pitch, a quarter of the pitch tall (102.06 um, 243 of 972 tracks), at
the same place in every partition. It lies over the lower part of the SRAM row, from the SRAMs' south edge
rounded up to the track grid (241.08 um above the partition's origin) to 343.14 um. Between the SRAMs and
beside them the rows continue under the band. The SRAMs' Metal5 straps (three of 2.5 um at 8 um) run in
the 34.86 um between the band and the top of the SRAMs, where the macro's ``VDD!``, ``VSS!`` and
``VDDARRAY!`` pins all reach, because ``VDDARRAY!`` does not extend into the macro's lower 53.41 um. The
bands run across the whole die width, so they also cover both columns. The four bands fall short of a
quarter of the die's 3,968 Metal5 tracks, so the top adds a band of its own along the north edge, 10.50 um
tall, where there are no rows, pins or partition wires. Together they hold 1,001 tracks (25.2%) as the band
check counts them. The band check
(``scripts/check_bands.py``) holds the databases to this, and the GDS stream of each level refuses a
Metal5, Via4 or TopVia1 shape inside a band.

The clock-layer rule applies to the trunk nets of each level's tree. A trunk net is the net of a clock
port (``clk_core``, and ``clk_ctrl`` at the top), or any clock net that drives a clock buffer, a clock
inverter or the clock input of a clock gate. The other clock nets are the leaves of the last buffer level.
They reach only register, SRAM or partition clock pins and may use any signal layer. A trunk net that
also reaches register or SRAM clock pins is still a trunk net. The trunk layers are Metal4 and Metal5 in a
partition and Metal5 and TopMetal1 at the top.

Every pin of a trunk net lies below the trunk layers (cell pins on Metal1, SRAM and port pins on Metal2),
so the net must come down to each of them. A wire or via below the trunk layers is pin access, and
allowed, when it lies wholly within 1.0 um of the outline (bounding box) of one pin of its own net. That
is the via stack from the pin up to the trunk layer. At each level of the stack the metal must meet the
minimum area of 0.144 um2, which is a patch of 0.72 um at the minimum width of 0.2 um around the via, and
the via must land on a track of the layer above, up to half a pitch (0.24 um) from the pin. An SRAM clock
pin lies under the macro's own Metal3 and Metal4 obstruction, so its stack starts just outside the macro.
Everything else below the trunk layers is a detour, including a wire that joins two pins below the trunk
layers, and one detour wire or via fails the net. The clock-layer check (``scripts/check_clock_layers.py``)
finds the trunk nets by walking each tree from its clock port, and reports the pin access and the detours
per layer.

Port budgets
------------

The top's port budgets apply at the die edge. The partition's budgets are derived from them, so that a path
that meets both levels' budgets also meets the top's when the levels are joined. All delays are at the slow
corner with the 5% late derate, on the 7.5 ns design period, with 0.2 ns of setup uncertainty. Each level
counts its budgets from the mean clock arrival at its own registers. The top's clock tree therefore delivers
``clk_core`` to each partition's pin early by the latency of the partition's port registers, which is the
minimum clock tree path of its timing views (2.04 ns at the slow corner). The tree builder balances against
the maximum instead (2.69 ns, the lane registers at the far end of the strip), so the top's flow takes delay
buffers out of its register tree until its registers meet the pins' arrival plus the minimum. The views
carry one arc for each output, from the partition's late analysis, so the top's own hold analysis does not
see this offset, and flat timing must. A residual of about 0.1 ns between the levels is covered by the
allowances below.

Static timing on the kit's slow Liberty gives 0.36 ns for a scan flop's clock to Q and 0.35 ns for its
setup through the scan multiplexer, and 0.25 ns for ``sg13g2_buf_4`` into 50 fF.

.. list-table:: Derivation of the partition's budgets
   :header-rows: 1
   :widths: 30 14 56

   * - Partition port
     - Budget
     - Derivation
   * - ``smp_data``, input
     - 3.1 ns
     - the top's 2.8 ns, plus 0.3 ns for the top's port buffer, the short wire to the partition's west pin
       and the alignment between levels
   * - ``rec_*``, output
     - 4.5 ns
     - the top's 3.4 ns, plus 1.1 ns for the top's port buffer, the alignment between levels and the
       buffered wire straight across the column, about 0.4 mm, to ports level with the partition
   * - ``cfg_``, ``hs_``, input and output
     - 5.0 ns
     - of the 7.3 ns between two registers, 2.3 ns for the partition's pin register within 50 um and 5.0 ns
       for the top's register and up to 1 mm of wire in the column
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` in ``func``
     - 5.0 ns
     - the top's 2.8 ns in and 3.4 ns out plus the 1.1 ns crossing give 3.9 ns and 4.5 ns, within 5.0 ns
   * - ``rst_n``
     - 7.5 ns
     - a maximum delay from the pin, without hold check, in ``func``. In ``shift`` the resets are held
       inactive.

Every minimum input and output delay is 0, the top's own minimum, since a wire can only add to it. The
partition keeps 7.5 - 3.1 - 0.2 - 0.35 = 3.85 ns from its west pins to a lane's input register, which
includes about 2.2 mm of buffered wire to lane 3 (1.81 ns to spare after placement). It keeps
7.5 - 4.5 - 0.2 = 2.8 ns for the output register's clock to Q and its short wire to the east pin. In
``shift`` both levels give every port half of the 40 ns period each way. At the top the ``cmd_`` and
``sts_`` ports and scan chain 35 are timed on ``clk_ctrl`` and all other ports on ``clk_core``. The
asynchronous resets and the crossings between the two clocks are bounded by a maximum delay of 7.5 ns.
Both reset pins also take an input delay of 2.8 ns on ``clk_ctrl``, because ``rst_core_n`` is sampled there
by the synchronizer that closes the ports.
