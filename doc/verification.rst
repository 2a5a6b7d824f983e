Verification
============

The chip is verified at its pads by one self-checking testbench,
``tb/blerx_tb.sv``, around ``blerx_chip``. It was written from the
specification and the interface document, not from the RTL, and it plays the
bench cases that the reference model writes to ``tests/cases``. Sign-off
builds it with Verilator and runs it once for each run below, on the RTL and
on the netlists. A run passes when its last line is ``BENCH PASS``. Each
failed check prints a line starting with ``BENCH FAIL`` and the time.

What the bench drives
---------------------

``core_clk`` runs at the period that sign-off passes (6.944 ns), ``adc_clk``
at 20.833 ns and ``ring_clk`` at 100 ns. The three start at unrelated phases,
and the ADC period drifts about 1 ps a period against three core periods, so
the ADC edges slide across every core phase during a run. ``test_mode`` and
``scan_en`` are held low. The straps take a random value in each run.

ADC samples are driven 2 ns after each ``adc_clk`` edge, and 0 before and
after the case. The bench records the
stamp timer's value at every ``adc_clk`` edge, which it models by counting
``core_clk`` rising edges from the last ``sync_in`` edge. The timer reads 0
after the third rising edge that follows the ``sync_in`` edge at the pad. The
latency of a packet is its stamp less the timer value at the edge that
captures the completing sample, the last ADC sample of its 32nd
access-address bit (the edge after the one that launched it).
Each ``sync_in`` pulse is held high for 1,500 core cycles (10 us). A timer
that took the falling edge, or that stayed at 0 while the pin was high, would
then give stamps 1,500 cycles early, and no packet would find its match.

The ring host shifts 40-bit frames MSB first. It drives ``ring_sdi`` and
``ring_cs_n`` 20 ns after a rising edge of ``ring_clk``, samples
``ring_sdo`` 15 ns before the next one, and keeps ``ring_cs_n`` high for 16
cycles between frames. Every response is checked for the done bit, the
address of the previous command and its value. The first frame after a ring
reset must shift out 40 zero bits, because the reset clears the shift
register. Each write is read back through the next frame's response, against
a model of the register map that knows every register's reset value and
writable bits. Bits that the interface document does not list must read 0.

For the daisy chain the bench puts a plain 40-bit shift register after
``ring_sdo``. The host then shifts 80 bits a frame, and the bench checks that
the 40 bits meant for the second chip leave ``ring_sdo`` exactly 40 cycles
after they entered ``ring_sdi``, and that they come back from the second chip
in the next frame.

Output checks
-------------

The host samples ``out_data``, ``out_valid`` and ``out_sop`` on the rising
edge of ``out_clk``. A page is 32 bytes with ``out_sop`` on the first. The
bench reassembles packets per channel from the page headers and checks on
every page:

* the sequence number follows the previous page of the channel, from 0 after
  a core reset,
* a first page never arrives while a packet is open on the channel, and no
  later page arrives without one,
* a page that is not the last holds 24 data bytes, and the last holds at
  most 24,
* byte 3 bits 7:2 and bytes 6 and 7 of the last page are zero, and the
  access-address index does not change inside a packet.

Every run also checks the output timing at the pads, which backs the
multicycle path of the output constraints. ``out_data``, ``out_valid`` and
``out_sop`` may change only while ``out_clk`` is high, between a quarter and
three quarters of a core period after its rising edge, and at most once per
``out_clk`` period. A change caused by asserting ``core_rst_n`` is not
checked. While ``core_rst_n`` is low, ``out_valid`` must be low from the
first ``core_clk`` edge on. No page may start later than 4 ``out_clk``
cycles after ``out_hold`` rose while it is still high.

At the end of a run, each received packet is matched with a packet of the
case on the same channel by its stamp (the latency must lie between -600 and
900 cycles for a match). Only packets played since the same ``sync_in`` pulse
are candidates, because every pulse starts the timer again. A received packet with no match fails, and so does
a packet of the case that had to arrive and did not. For a packet that no
reset, BIST or hold disturbed, the bench checks:

====================== =======================================================
field                  check
====================== =======================================================
PDU bytes              header, CTEInfo and payload exactly as the case
pad byte               0, when present
IQ pairs               the count in the header and the stored pairs equal the
                       case's, and each pair's phase step from the previous
                       pair (from ``$atan2``) is within 24/256 of a turn
CRC good, truncated    the case's CRC flag, not truncated
access-address index   the case's entry
====================== =======================================================

To know the deciding bin set without looking at the stamp, the bench puts
the case on the chip's frame grid. After programming, it pulses
``adc_rst_n`` for 1 us with reception on and releases it 5 ns after a
falling ``adc_clk`` edge, so the first bin set starts with the sample
captured on the fourth rising edge (interface document, section Time
stamps). The case's sample 0 then starts the 20th bin set after the reset
(the third in the restart case), which is where the reference model starts
its frames. For every packet,
``expect.mem`` gives the newest sample of the bin set on which the model's
lane (``model/lane.py``, bit-exact to ``demod_lane`` up to its OPEN events)
decides the last address bit, when it is run on the channelizer's bit-exact
bins from the same reset. A lane's symbol timing can decide the last bit one
bin sample early or late on some channels, and the model follows it. In the
workload, one of the 40 channels (RF 20) decides one bin sample (36 cycles)
before the others.

Every packet that no reset, BIST or hold disturbed and that is received
right is judged for latency from its completing sample, in every run. Every
such packet must also lie in the host's window of the interface document
(section Time stamps), 223 to 332 cycles after its completing sample. Every
run with judged packets prints the largest latency as ``latency_cycles`` and
the largest less the smallest as ``latency_spread``, and one line for each
lane. The specification's 300 cycles and spread of one cycle are judged by
sign-off's goals on these figures (section Figures), and the chip misses
both. The latency run instead holds its judged packets to the bound that
the chip meets on every packet, 223 to 332 cycles with a spread of at most
109 (specification, section Time stamps and latency). Every run already
holds each packet to that window, so this check can only fail together
with the window check.

The stamp is also held to the deciding bin set. A packet of the first play
after such a reset, with no reset, BIST or stop of reception before its
deciding bin set, must carry a stamp 111 or 112 cycles after the capture of
the newest sample of that bin set (``STAMP_LATENCY`` and 3 or 4 cycles of
crossing), in every run. Where the model's lane does not open a packet of a
receiver case (section Runs), the packet has no deciding bin set and only its
window is held.

A packet that ends early because reception was stopped or pages ran out must
carry the truncated flag, and its bytes must be an exact prefix of the whole
packet. The bench accepts a packet without IQ pairs with or without a
trailing zero pad byte, so it does not check the interface document's rule
that such a packet has none.
A packet that an ADC reset cut while it was open must still close, with CRC
good 0 and its bytes an exact prefix of the whole packet, with or without the
truncated flag.

At the end of each run the bench prints the packets that had to arrive and
did not, those received wrong, those that match no packet of the case, and
the stamps outside the host's window.

Runs
----

Sign-off allows a bench twelve runs, so a run may join several of the parts
below with ``+`` (``+test=ring+bist``). Each part after the first starts
from a power-on reset, and the packets of every part are evaluated at the end
of the run. The traffic case has two rounds of six packets, and several
parts play its first round (17,000 samples) a second time after a 20 us
quiet gap to show that reception recovers.

============ =================================================================== ========
run          what it drives and checks                                           findings
============ =================================================================== ========
workload     The AA table is programmed and reception enabled, then the           R2, R8
             workload case is played: 40 packets, one on every channel, 37 of
             them with a 160 us tone extension. All 40 must arrive whole, with
             82 IQ pairs on the data channels and none on RF 0, 12 and 39,
             STATUS bits 4:0 clear (no queue overflow), PACKETS 40. Prints the
             figures below. Its activity is the peak power load.
single       One short packet on an idle chip and a second one with a 16 us      R2
             tone extension on another channel, both whole.
errors       Eighteen packets, six on each lane. Access addresses with 0, 1   
             and 2 bit errors are received, and the nine with 3 errors must
             not appear: one error in the upper nibble of three bytes, three
             in one nibble or one byte, and the decided last bit with two
             others. One packet reports a failed CRC. Both table entries are
             used.
ring         Reset value of every register and of unmapped addresses, writes to  R4
             read-only and unmapped addresses ignored, writable bits of every
             read-write register, the table size (entries 2 to 7 of the
             two-entry table read 0), straps held after the core reset, the
             daisy chain, W1C (writing 0 or other bits leaves a bit set), and
             ``irq`` against STATUS and IRQ_MASK on BIST_DONE.
bist         BIST on the idle chip passes on all 12 macros within 6,000 core     R6
             cycles (plus 3 us for the ring). In traffic, ``out_hold`` is raised
             and BIST requested at the moment with the most open packets.
             BIST must wait (BIST_PENDING set, BUSY and DONE clear,
             BIST_REQUEST reads 1) while ``out_hold`` is high, the open packets
             must end truncated with a correct prefix, and after the release
             BIST completes, reception resumes and the replayed round is
             received whole.
reset_core   ``core_rst_n`` for 1 us at a random point of the traffic, a ring    R4, R5
             read in the first ring cycle after, every register back at its
             reset value and the straps taken again, then reprogramming and the
             rest of the traffic received. Then a sweep of 13 core resets at
             successive ring cycles after the rising ``ring_cs_n`` of a write
             (the response is either busy, or done with the written value, and
             IRQ_MASK then reads 0), and a sweep of 8 core resets at successive
             half core cycles after an ``adc_clk`` edge with reception on
             (frames run after each, with no FIFO status). Then the replayed
             round is received. Last, ``core_rst_n`` again while noise of the
             restart case fills the delay line, with ``adc_rst_n`` held low
             until the chip is programmed again, and the restart case on the
             frame grid. Its 40 preambles begin in bin sets 3 to 6,
             while the filter must still zero the samples from before the
             reset (channelizer document, section Delay line), and all 40
             must arrive whole and are judged.
reset_adc    ``adc_rst_n`` for 1 us at a random point of the traffic, samples    R5
             driven without a break. Packets away from the reset are received,
             the registers keep their values and no FIFO status is set. Then a
             sweep of 8 ADC resets at successive half core cycles after an
             ``adc_clk`` edge, and the replayed round.
reset_ring   A frame cut by ``ring_rst_n`` after a random number of bits, a      R4
             read in the first ring cycle after the release, and a sweep of 13
             ring resets at successive ring cycles after a write's rising
             ``ring_cs_n`` (IRQ_MASK holds the old or the new value, the new
             one from cycle 12 on). The core is not touched, so every packet
             of the traffic must arrive whole.
reset_all    All three resets for 1 us together at a random point, a ring read   R4, R5
             in the first cycle after, registers at reset values, then
             reprogramming and the replayed round.
ppm_fast     ``adc_clk`` 0.1% fast with the traffic case: every packet whole,    R1
             FIFO status clear, the stamps judged on every packet while
             frames of 34 cycles come about every 58 frames. Then 10% fast
             for 20 us: FIFO_OVERFLOW is set, a W1C while overflows continue
             leaves it set, and at the nominal rate it clears. After a
             power-on reset the same with ``adc_clk`` 0.1% slow (frames of 38
             cycles), then 10% slow, which must set FIFO_UNDERFLOW.
hold         Workload case with ``out_hold`` high from 2 us before the first     R7
             tone extension to 5 us after the last one ends. Every packet must
             arrive with its first page, in sequence, with no page lost and no
             two packets joined. At least one must run out of pages and end
             truncated with a correct prefix, and STATUS must show
             PACKET_TRUNCATED and no other error bit. Then a slow host: the
             case is played with only lane 0's channels enabled, then lanes 0
             and 1, so the lanes' page counts end 8 apart, and these packets
             must arrive whole while no packet appears on a disabled channel.
             Two more plays with every channel hold the pages for 40 and 50 us
             of the tone extension and then lower ``out_hold`` for 100 ns
             every 2.04 us, which lets one page leave at a time while packets
             still wait for one. Each play must truncate a packet, every
             packet must arrive with a correct prefix and every page in its
             channel's sequence.
latency      The workload case, then after a power-on reset the traffic case,
             both received whole. The latency from the completing sample must
             lie within 223 to 332 cycles on every packet and spread over at
             most 109 cycles.
advertising  ADV_IND with ChSel 1 and TxAdd 1 (header byte 0 0x60), Length 6
             to 37, four on each advertising channel (RF 0, 12 and 39) at the
             model document's level. Each must come out whole with CRC good
             1 and no IQ pairs, since these headers have no CP bit.
cut_bist     The cut case: four packets of Length 200 on four channels (two
             on lane 0). 100 us after the first address ended ``adc_rst_n``
             falls for 11 us, and during it CONTROL is written 0x3 (BIST with
             RX_ENABLE 1). The four packets must close with CRC good 0, BIST
             must set BIST_DONE within 6,000 core cycles and 200 us of the
             request, and twelve short packets on other channels played after
             BIST must arrive whole.
cut_off      As cut_bist, but CONTROL is written 0x0 during the ADC reset and
             0x2 (BIST with RX_ENABLE 0) 20 us after it. The short packets
             played after BIST must not appear, and must arrive whole once
             RX_ENABLE is written 1.
noise        The noise case: 3,000 packets of Length 0 to 2 on all 40
             channels in rounds of 120 us, each at A = 2.2 LSB with the model
             document's noise, its own carrier offset within 20 kHz, phase
             and start. Every packet whole with CRC good 1, so that a loss
             rate of 0.1% shows (95% of the time).
clean        The clean case: 720 packets of Length 0 to 4 with no noise, A
             from 2.2 to 2.7 LSB, twenty channels at a time, both entries at
             MAX_ERRORS 0 and the addresses sent exactly. Every packet whole.
offset       The offset case: 160 clean packets of Length 0 to 4 at A = 3.0
             LSB with the carrier exactly 150 kHz above or below the channel
             centre, twenty channels at a time. Every packet whole.
============ =================================================================== ========

Around a reset the bench excuses the packets that overlap it, from the
assertion to 2,600 samples (27 us) after the chip is receiving again, which
is what the receivers need for their offset estimate. These packets may be
lost, or end with a bad CRC. All others must arrive, and so must the packets
that cut_bist and cut_off cut.

The twelve runs join the parts as below. The times are from one bench-only
run, each run alone after another on the shared build machine, so they vary
by about a fifth from one run to the next. Together the runs take about 51
to 57 s, more than the 40 s that sign-off asks for, and sign-off notes that
this slows its gate-level and mutant runs. We kept the noise and clean cases
at the size at which a loss rate of 0.1% and 0.3% shows, and wrote them at
build time (``make built-cases``, about two minutes), because their files
would add 5 MB to the repository.

================================================ ========== ========
run                                              chip time  run time
================================================ ========== ========
``workload``                                     0.46 ms    1.0 s
``single+errors``                                2.13 ms    4.3 s
``ring+bist``                                    1.62 ms    2.9 s
``reset_core+reset_adc+reset_ring+reset_all``    3.57 ms    6.8 s
``ppm_fast+ppm_slow``                            0.99 ms    1.7 s
``hold``                                         2.18 ms    3.0 s
``latency``                                      0.87 ms    1.7 s
``advertising``                                  1.39 ms    3.0 s
``cut_bist+cut_off``                             1.59 ms    2.6 s
``noise``                                        9.13 ms    18.6 s
``clean``                                        4.79 ms    9.3 s
``offset``                                       1.17 ms    2.1 s
================================================ ========== ========

The model's lane opens every packet of the receiver cases (advertising,
noise, clean and offset), so each of them carries its deciding bin set in
``expect.mem`` and its stamp is held to it.

Figures
-------

The workload run prints all four lines, and every other run with judged
packets prints the two latency lines. Sign-off takes ``bench_workload_packets``,
``bench_workload_cycles``, ``bench_latency_cycles`` and
``bench_latency_spread`` from the workload run's lines alone. These are the
figures on its summary line and in runs/signoff.csv. It also keeps the
smallest and the largest value of each figure over every run that prints it
(``bench_max_latency_cycles`` and so on), and its goals hold
``bench_max_latency_cycles`` and ``bench_max_latency_spread`` to the limits
below. The spread that the goals judge is the largest within one run. The
spread over all runs together can be larger, and we give it in section
Results.

======================== ====================================================== ===========
figure                   meaning                                                goal
======================== ====================================================== ===========
workload_packets         packets received whole and correct                     at least 40
workload_cycles          core cycles from the capture of the first packet's     at most
                         first sample to the last byte out                      50,000
latency_cycles           largest latency from the completing sample over a      at most 300
                         run's judged packets
latency_spread           largest less smallest latency over a run's judged      at most 1
                         packets, all channels and lanes in the workload
======================== ====================================================== ===========

Running the bench
-----------------

The noise and clean cases are written by ``make built-cases`` (``make
bench`` and ``make check-cases`` do it first), and without them their runs
fail. Sign-off then builds and runs the bench with
``signoff run signoff/blerx_chip.toml --only design,bench``. A single run can
be repeated with the command that sign-off leaves beside the run's log. The
plusarg ``+cases=DIR`` points the bench at another folder of cases, and
``+seed=N`` changes the random reset points and straps.

Results
-------

The bench was first debugged against a behavioural stand-in of the chip that
is not part of the repository. The figures below come from the bench of
commit 1b538e7 (``signoff run signoff/blerx_chip.toml --only
lock,design,bench,coverage,mutants``, as ``make bench`` runs it). Every run
passes. The workload returns its 40 packets whole in 41,466 cycles, and the
receiver runs lose no packet and receive none wrong. Every packet on the
frame grid carries its stamp 111 or 112 cycles after the newest sample of
its deciding bin set. From the completing sample every judged packet lies
within the bound of 223 to 332 cycles and within the specification's 300
cycles, and the latency misses the specification's spread of one cycle in
every run but workload, ring+bist, latency and the ppm runs:

================================================ ======== ================= ========
run                                              judged   latency, cycles   spread
================================================ ======== ================= ========
``workload``                                     40       280               0
``single+errors``                                47       243 to 280        37
``ring+bist``                                    6        278               0
``reset_core+reset_adc+reset_ring+reset_all``    76       245 to 290        45
``ppm_fast+ppm_slow``                            24       279 to 280        1
``hold``                                         39       260 to 263        3
``latency``                                      52       279 to 280        1
``advertising``                                  12       243 to 280        37
``cut_bist+cut_off``                             24       260 to 296        36
``noise``                                        3,000    238 to 297        59
``clean``                                        720      245 to 290        45
``offset``                                       160      245 to 287        42
================================================ ======== ================= ========

So ``bench_max_latency_cycles`` is 297, within its goal, and
``bench_max_latency_spread`` is 59, which fails. The largest latency is
that of a packet on lane 2 in the noise case. Over every run together the
latency spans 238 to 297 cycles. The cause of the spread lies in the lane
(demodulator section, Latency). The tag follows the completing sample by
the FIFO crossing, the prototype's group delay and the distance from the end
of the last address bit to the bin sample on which the lane decides it.
That distance lies anywhere within one bin sample (36 cycles), and the
symbol timing found on the preamble can move the decision by one bin sample
either way, so any packet can lie anywhere in the window of 109 cycles and
may pass 300, although none of these runs did.

Before the lane's mends of release 1.2 the receiver runs failed as follows,
and in each of them the bit-exact lane model of that RTL missed the same
packets as the chip.

====================== ======== ======= ======= ============================================
run                    required lost    wrong   how it failed
====================== ======== ======= ======= ============================================
``advertising``        12       5       7       Every ADV_IND that opened read payload byte 0
                                                as CTEInfo: CRC good 0, 35 to 286 data bytes
                                                for 12 to 34, and on six of them 14 to 126
                                                IQ pairs for none. The other 5 came while the
                                                misframed packet before them on their channel
                                                was still open.
``cut_bist+cut_off``   32       32      0       In both inputs STATUS still read 0x200
                                                (BIST_PENDING) 244 us after the request, the
                                                four cut packets never closed, and the twelve
                                                packets played after it were lost.
``noise``              3,000    5       4       Three packets with wrong header or payload
                                                bits and CRC good 0, one with a wrong Length
                                                (50 data bytes for 8, stamp 396 cycles after
                                                its completing sample), whose channel then
                                                lost three of the five, and one packet
                                                stamped 220 cycles after it.
``clean``              720      3       0       Three packets never came out.
``offset``             160      68      0       68 packets never came out.
====================== ======== ======= ======= ============================================

With every run passing, the same command measures coverage and judges the
mutants. Coverage reaches 99.43% of lines (2,083 of 2,095) and 99.09% of
branches (867 of 875), and ``coverage/uncovered.txt`` in its output lists
the rest. The gate-level bench needs netlists of this RTL and was not run.

A separate simulation with a monitor on the frame
controller counted frames of 34 cycles about every 58 frames at 0.1% fast
and of 38 cycles as often at 0.1% slow, and 4 frames of 38 cycles in the
workload at the nominal rate. With the tag taken at the frame start instead
of at the arrival of the frame's last entry, as a trial change, the ppm runs
give 115 to 117 cycles and fail, while the workload still passes.

Sign-off's mutants catch 29 of 30 over all modules (26 needed) and 18 of 20
in control logic (14 needed) in the benches of commits d4c45e1 and 8ae73c7,
with the same survivors. One mutant of
the draw, the ``out_hold`` synchroniser's stage left without its reset, was
proved equivalent and replaced. Five of the caught ones need the checks
above: a lost bit in a byte's error count of the access-address match (the
error case's three errors in three upper nibbles), ``sync_in`` inverted at
its pad and an edge detector that zeroes the timer on the level (the long
``sync_in`` pulse), a ring reset that never reaches the ring domain (the
cleared register after a ring reset), and the BIST enable of PB0's collar
stuck low. BIST ends by writing 0x55 to every byte of every macro, and the
buffer writes only a page's valid bytes and the zero after a byte at an even
offset. So in the bist run every page that no packet has used since BIST
must read 0x55 past its valid bytes. These are the first page to leave after
each BIST and every single-page packet whose stamp lies at least 500 cycles
before that page left, and at least two are needed after each BIST, because
successive packets alternate between PB0 and PB1. With the stuck enable,
PB0 keeps its old contents and the run fails.

The age of the DL0 side inverted in read stage 1 of the filter (bit 0 of
``stage1_age`` for DL0) survived that draw, because every case left the
delay line at zero before its grid. The inversion swaps the ages 0 and 1,
and 2 and 3, of DL0's words while fewer than eight frames have been written
since a reset or BIST, so in the first bin sets the filter zeroes DL0's
newest half words and lets stale ones through. From the eighth frame on
every half word is live and nothing differs. The end of reset_core reached
it at first, but the restart case's preambles began at sample 220, in the
12th bin set after the ADC reset, after the fill had ended. Only the start
of their rise and noise passed the first seven bin sets, and the lane of
release 1.2 decides the same on them, so the mutant survived again. The
restart case's preambles now begin at samples 0 to 95, in bin sets 3 to 6.
With the inversion in a scratch copy of the RTL, the reset_core run then
fails at each of seeds 1 to 5, because three to six packets of the restart
case carry their stamp 75 or 147 cycles after their deciding bin set (one
bin sample early or late). Channels 10, 18 and 38 fail at every seed. The
same scratch copy passes with the earlier restart case at seed 1. The bench
of commit d4c45e1 catches this mutant (number 11 of the draw) in the
reset_core run, and the draw's survivors are mutants 4, 103 and 106 of the
table below.

A packet buffer whose decision stage takes a new page sequence number in
every cycle, and not only when the next event enters, survived every run
until the hold run's slow host was added. It differs only when the decision
stage waits, for a free page to reach its candidate register or for room in
a write queue, while an event of another channel with a different sequence
number sits in the pick stage. The workload does make the stage wait three
times, but its channels all stand at the same page count. The slow host
frees pages one at a time while packets wait for them, and the plays with
lanes off set neighbouring channels' counts apart. On a scratch copy of the
RTL with that change, the hold run failed with 4 to 7 pages out of sequence
(for example ``channel 36: page page_sequence 21, expected 5``) for each of
16 seeds, and the other eleven runs passed. In the bench of commit d4c45e1
the workload run catches it as well (mutant 93 of the draw, ``channel 22:
page page_sequence 2, expected 3``). These mutants survive:

============================================ ==================================================
mutant                                       why no run sees it
============================================ ==================================================
``lane_cordic``, lane 1, parity copy of the  The inversion sits inside the copy's own toggle,
x path of unit 3 inverted                    so the copy stops and unit 3 always takes x from
                                             unit 2. In a running lane that changes only x and
                                             y after the last rotation, which nothing reads,
                                             because the direction of the last rotation comes
                                             from the y path, whose copy is intact. The angle
                                             can differ only in the first cycles after a
                                             reset, while out_valid is low and the lane
                                             ignores the angle. We take it as equivalent. A
                                             simulation of the CORDIC beside a copy with this
                                             change, over 4,000,000 cycles of random samples
                                             with 184 resets and random clears, saw the
                                             outputs differ in 51 cycles, all within 10
                                             cycles of a reset, and never later. With the copy
                                             toggling instead, it saw 500,187. An induction
                                             proof on the CORDIC alone did not finish in 25
                                             minutes.
``demod_lane``, lane 2, valid flag of the    Lane 2 takes its input register only for a bin
input register stuck at 0                    that arrives in the lane's even cycle. The lane's
                                             parity and the frame controller's start in the
                                             same cycle after the core reset,
                                             ``frame_start`` comes only in cycles of one
                                             parity, frames are 34, 36 or 38 cycles long,
                                             and the transform sends lane 2's bins at a
                                             fixed offset from ``frame_start``. So every bin of
                                             lane 2 arrives in an odd cycle, and of lane 0
                                             too, while every bin of lane 1 arrives in an even
                                             cycle. ADC clock rate, ADC reset, BIST and the
                                             channel mask change none of these, and a core
                                             reset restarts both parities together. A monitor
                                             in a scratch copy of the RTL counted the bins of
                                             every run by parity and found none in an even
                                             cycle for lanes 0 and 2. Before the transform
                                             registered its ping-pong read word, lanes 0 and 2
                                             had the other parity, and an earlier sign-off
                                             run caught this mutant.
``ring_request``, acknowledge toggle not     The ring side looks only for changes of the
cleared by the core reset                    toggle. A core reset that the ring domain sees
                                             (3 ``ring_clk`` cycles) blocks the ring side while
                                             the real toggle's change crosses, and a ring reset
                                             clears the toggle in both versions while the ring
                                             side is itself in reset. The two differ only
                                             after a core reset shorter than about 300 ns,
                                             below the interface document's minimum of 1 us,
                                             so no test within the specification reaches it.
                                             A crossing-level simulation of both versions side
                                             by side, with random frames and 12,000 random
                                             resets of 300 ns to 3 us, saw no difference at
                                             ``ring_sdo`` or at the register port, and saw
                                             differences with resets of 5 to 400 ns. The
                                             runs ring, bist, reset_core, reset_ring,
                                             reset_all and hold, over five seeds each, gave
                                             the same values at every output pin with both
                                             versions, although in reset_core the toggle
                                             was left at 1 after 7 to 15 of the 23 core
                                             resets. A scratch run of 80 resets of both
                                             domains, the ring released first and the core
                                             at 40 offsets over three ring cycles, each
                                             followed by a 2-bit frame on the earliest edges
                                             that the interface document allows, also gave
                                             the same ``ring_sdo`` with both versions.
============================================ ==================================================

Release 1.1
-----------

Release 1.1 gives each entry of the access-address table its own limit of
bit errors, the MAX_ERRORS field of AA_CONFIG (specification, section
Access-address match). Its changes to the RTL, the bench and the model are
patches in ``eco/aa_errors``. ``make aa-copy`` copies the frozen design to
``build/aa_errors/source``, applies the patches there and adds the three
limits cases to the copy's ``tests/cases``. Every test below runs on that
copy. The copy's design description points the bench at the copy's cases
(``+cases=``), because sign-off starts every run in the project's root.

============================ ================================================
test                         what it checks
============================ ================================================
``make aa-check-cases``      The patched model writes the five cases of
                             release 1.0 exactly as committed in
                             ``tests/cases`` and the three limits cases
                             exactly as committed in ``eco/aa_errors/cases``,
                             and its reference receiver passes on all eight.
``make aa-units``            The register file and the patched comparator
                             together, without the lane, on seeds 1 to 3.
ring run                     Both AA_CONFIG registers read 0x02000000 after
                             reset, and a write of all ones reads back
                             0x82FFFFFF. Each of 0, 1, 2 and 3 is written to
                             MAX_ERRORS of both entries and reads back 0, 1,
                             2 and 2.
errors run                   The error case of release 1.0, then the three
                             limits cases in turn, each programmed with its
                             own table and played on its own frame grid.
                             While limits_0_1 is received, each of the four
                             values is written to MAX_ERRORS of both entries.
                             Every response must show the unchanged
                             register, and the case's packets are judged by
                             the table written before.
other runs                   As in release 1.0, with MAX_ERRORS at its reset
                             value. When it programs a case of release 1.0,
                             the bench reads AA_CONFIG and writes bits 25:24
                             back as it read them.
============================ ================================================

The unit bench (``eco/aa_errors/unit``) writes the table through the
register file's request port and steps ``lane_access_match`` as the lane
does, with the history in even cycles and the decided bit in odd ones, and
noise on both outside their cycles. The expected match is the lowest
enabled entry whose 32 address bits differ from the window in no more
bits than the stored limit, and a written 3 is stored as 2, as the
interface document states. It checks:

* the reset value and the read-back of each written value, and the limit on
  the register file's outputs,
* every pair of written limits 0 to 3 on the two entries, with the window
  inverted at bits 0, 15, 16, 30 and 31 alone and together (19 patterns
  with 0 to 4 errors), against entries that differ in every bit and against
  entries two bits apart, where the lower entry must win,
* an entry turned off, whatever its limit,
* writes of every value during reception, which must leave the register and
  the match unchanged,
* 400 random tables with 50 windows each, near either entry or anywhere,
* that each written limit met 0 to 4 errors with the decided bit right and
  wrong, in the named and in the random windows, and that each entry won.

Sign-off allows a bench at most twelve runs, and the chip's bench has
twelve, so the limits cases join the errors run rather than a run of their
own. The errors run now takes 1.7 ms of chip time, which Verilator ran in
2.5 s.

Results
~~~~~~~

The ECO's figures come from these runs on the copy that the patches of
commit 5658fc9 give:
``signoff run signoff/blerx_chip_aa_errors.toml --only lock,design,bench
--out build/signoff/aa_bench`` and ``--only
lock,design,bench,coverage,mutants --out build/signoff/aa_mut``, with
``make aa-units`` and ``make aa-check-cases``.

============================ ================================================
test                         result
============================ ================================================
``make aa-check-cases``      both releases' cases regenerated unchanged,
                             reference receiver MODEL PASS on all eight, and
                             on the limits cases with the bit-exact bank too
``make aa-units``            UNIT PASS on seeds 1, 2 and 3, each with 21,622
                             windows compared and 903 register reads, 211 to
                             306 of the windows within the limits of both
                             entries
bench                        12 of 12 runs pass, workload 40 packets in
                             41,886 cycles
errors run                   45 packets received whole (9 of the error case,
                             9, 12 and 15 of the limits cases), none
                             unexpected, latency 115 to 116 cycles on all 45
coverage                     lines 99.3% (2,005 of 2,019), branches 98.9%
                             (829 of 838), nothing uncovered in
                             ``lane_access_match`` or ``register_file``
mutants                      29 of 30 over all modules and 18 of 20 in
                             control logic
============================ ================================================

The draw leaves the same three survivors as release 1.0's bench (mutants
4, 103 and 106, section Results above). Two of its mutants lie
in the modules that the ECO changes, a saturating sum of
``lane_access_match`` (caught by the errors run) and a bit of a CRC initial
value in ``register_file`` (caught by the ring run). None lies on a changed
line, so the changed logic was also tested with faults planted in scratch
copies of the patched RTL. The bench of commit 5658fc9 was built on each
and ran the errors and ring runs, and the unit bench ran at seed 1. Each
fault failed:

============================================== =========================== ===========================================
fault                                          unit bench, failed checks   errors and ring runs
============================================== =========================== ===========================================
the decided bit's error not counted            367 of 22,525               7 unexpected packets in the errors run
a written 3 stored as 3                        4,158 of 22,525             7 wrong read-backs in the ring run (83FFFFFF
                                                                           for 82FFFFFF), and 111 failures in the
                                                                           errors run, where entry 1 matched noise
limits of the two entries swapped              2,332 of 22,525             not run
release 1.0's rule, two errors on every entry  2,193 of 22,525             18 unexpected packets in the errors run
MAX_ERRORS reset to 0                          24 of 22,525                both AA_CONFIG read 0 after reset in the
                                                                           ring run, and 6 packets of the error case
                                                                           lost in the errors run
MAX_ERRORS written during reception            48 of 22,525                17 failures in the errors run, in the
                                                                           writes' responses and as unexpected packets
============================================== =========================== ===========================================

Three other draws (``--seed 1``, ``2`` and ``3`` with ``--only
lock,design,bench,mutants``) put no mutant on a changed line either. Of
their mutants in the two changed modules, six were caught (the error
count, the lowest-entry choice and the match of ``lane_access_match``, and
three decodes of ``register_file``) and two survived, both in logic of release 1.0 that the
ECO leaves alone: ``!bist_request`` stuck at 1 in the register file's
``rx_enable``, and a bit of the request address stuck at 1 in the decode of
CHANNEL_EN0. These review draws caught 24, 23 and 25 of 30 over all modules
(26 needed) and 17, 15 and 16 of 20 in control logic (14 needed), with
every other survivor in the filter, the transform, the packet buffer, BIST,
the resets and the scan multiplexer. They judge the bench of release 1.0
more than the ECO, and the sign-off draw passes.

With no fault, the same builds pass. The unit bench was also seen to fail
on a wrong expected rule, with a written 3 taken as a limit of 3 in the
bench (996 of 22,525 checks), and with its named error patterns left empty,
which its coverage check reports (20 failures). An empty pattern list had
passed unnoticed before that check was added.

Four-state reset simulation
---------------------------

Verilator and the gate-level runs start every flop at 0, 1 or a random
value, so they cannot show a control output that the reset leaves unknown.
``scripts/reset_x_check.sh`` runs a short simulation of ``blerx_chip`` in
Icarus, where every register starts at X and every SRAM word is X until it is
written. It builds the RTL in the order of ``design.json`` with the kit's SRAM
models (``-DFUNCTIONAL``) and the kit's Verilog for ``sg13g2_mux2_2``,
``sg13g2_slgcp_1`` and ``sg13g2_buf_1``. The kit's pad models declare the pad
pin as inout, which Icarus will not join to the chip's output variables, so
the pads use small models of their signal pins in ``tests/reset/models``.

The testbench (``tests/reset/reset_tb.sv``) runs all three clocks at their
periods from unrelated phases, holds ``core_rst_n``, ``adc_rst_n`` and
``ring_rst_n`` low for 1 us, the minimum of the interface document's section
Resets, and releases them together. ``adc_data`` carries random samples
throughout. From 1 ns after the resets fall, before any clock edge, to the end
of the run, ``out_clk``, ``out_data``, ``out_valid``, ``out_sop``, ``irq``
and ``ring_sdo`` must be 0 or 1 at every change and at both edges of
``core_clk``. ``out_data`` is included while ``out_valid`` is low, because the
interface document does not let it be unknown there.

To show that the chip is really running, the functional runs read ID through
the ring, set CONTROL.RX_ENABLE, let frames run for 3 us through lane
contexts and delay lines that still hold X, and read STATUS. STATUS must show
RX_ACTIVE and no error bit, ``out_clk`` must keep toggling, and the idle chip
must send no byte and keep ``irq`` low. The test-mode run holds ``test_mode``
high with ``core_clk`` at 40 ns and the ``adc_clk``, ``ring_clk``,
``adc_rst_n`` and ``ring_rst_n`` pads low, first with ``scan_en`` low and
then high, so the scan-out path on ``out_data`` is checked as well.

Icarus 13 cannot elaborate three modules of the RTL. The script tries the RTL
first and prints the errors, then builds each of these modules through Yosys
(``read_slang`` and ``proc``, one copy per parameter set) with
``tests/reset/substitute.py`` and keeps every other module as RTL. A
multiplexer of the elaborated copy gives X for an unknown select where the
RTL's ``if`` would pick a branch, so the check is, if anything, stricter
inside these modules.

============================ ================================================
module                       construct that Icarus 13 rejects
============================ ================================================
``pfb_filter``               a whole unpacked array on the right of a
                             nonblocking assignment (``stage2_age <=
                             stage1_age``), and a loop variable indexing an
                             unpacked array of vectors
``pfb_transform``            assignment to a slice of an unpacked array
                             (``held_re[quarter] <= group_re``), and the
                             whole-array assignment in ``pfb_twiddle``
``demod_lane``               a variable index into a packed array field of a
                             struct (``current.energy[current.sample_phase]``)
============================ ================================================

The script builds in ``build/xsim`` and runs four cases, two at a time, in
about 45 s. It exits non-zero when any run sees an unknown output or fails
one of its checks.

========== ======= ====================================================== ======
run        seed    outcome                                                result
========== ======= ====================================================== ======
functional 1, 2, 3 every output known from 1 ns to 41 us, ID and STATUS   pass
                   read back, about 2,880 ``out_clk`` edges after release
test mode  1       every output known from 1 ns to 7 us, 75 ``out_clk``   pass
                   edges at 80 ns
========== ======= ====================================================== ======

With the reset of ``out_valid`` removed from a scratch copy of the RTL, every
run failed at 1 ns with ``out_valid`` unknown until about 25 ns after the
release, and the script exited with 1. With the reset of the STATUS register
removed instead, ``irq`` stayed known because IRQ_MASK is 0, but the STATUS
read put X on ``ring_sdo`` at 37.8 us and the script failed again.

The simulation has no delays, so it says nothing about glitches or the order
of events within a time step. It covers one reset of all three domains
together. The resets of one domain alone are run by the Verilator testbench.
