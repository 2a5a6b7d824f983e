Search 3: the receiver cases at the pads with the carrier-gated search
======================================================================

The lane's search now steps its offset estimate before the lock only on
pairs that can measure a carrier (lane document, section Discriminator and
offset), which changes where on the preamble the lock comes. We ran the
draws of run record search 2 again through the chip testbench at its pads on
this RTL, with the bit-exact lane model beside it, and added draws whose
packets hold the first preamble bit's frequency under the rising ramp
(model document, section Transmitter). In the 52 bench runs on this RTL
every packet was received whole with a good CRC, and every stamp lay in the
host's window of the interface document (section Time stamps). With the
alternating ramp the stamps lay 236 to 300 cycles after the completing
sample, and with the first bit held 227 to 298. The RTL before the search's
change, run on the same draws, gave 235 to 300 and 232 to 298, and lost one
packet with the first bit held, which its model lost too.

Draws
-----

Draw k of a case is made as in run record search 2 (section Draws), and
draw 0 of the offset case was compared equal to ``tests/cases/offset``
word for word, ``adc.mem`` and ``expect.mem`` both (their comment lines
name the command that wrote them). The ramp's content is
set on every packet after the draw, like the modulation index, so a draw
with ``--ramp first`` carries the same packets, starts, carriers, phases and
noise as the same draw with the alternation. With the default the draws
are those of search 2. We compared the ADC words of offset draws 0 and 3
(at 0.45), clean draw 1 and noise draw 2 with those of the script of commit
9135421, which were equal, and with ``--ramp first`` the words of offset
draw 0 and clean draw 1 differed from them.

The RTL is ``rtl/`` of commit 9135421, which equals that of commit 1b538e7,
with ``model/lane.py`` of the same commit. The RTL before the change is
``rtl/`` of commit 3e7f9e0, which equals that of commit 2c85475, with that
commit's model. Both were built into the bench of this tree as in run
record search 2, and each bench got the deciding bin sets of its own model.

Results
-------

Every bench run on this RTL passed. No run reported a packet lost, wrong,
unexpected, stamped outside the host's window (late) or off its model's
deciding bin set, and the model lost none and gave no OPEN that no packet
explains. The deciding sample is the newest sample of the model's deciding
bin set less the completing sample, which the host's window allows from 72
to 144. Latency is the bench's smallest and largest stamp from the
completing sample over every packet of the draw, in core cycles.

Model document's level (noise), 3,000 packets a draw on all 40 channels,
with the alternation:

====== ====== ========== ====== ====== =========== ========== ========== ======
draw   seed   pads lost  wrong  late   model lost  deciding   latency    spread
====== ====== ========== ====== ====== =========== ========== ========== ======
0      18     0          0      0      0           84 to 124  238 to 297 59
1      1018   0          0      0      0           83 to 122  236 to 295 59
2      2018   0          0      0      0           83 to 124  236 to 298 62
3      3018   0          0      0      0           86 to 124  240 to 297 57
4      4018   0          0      0      0           84 to 121  238 to 293 55
5      5018   0          0      0      0           84 to 125  238 to 299 61
6      6018   0          0      0      0           86 to 126  240 to 300 60
7      7018   0          0      0      0           83 to 124  236 to 298 62
all           0          0      0      0           83 to 126  236 to 300 64
====== ====== ========== ====== ====== =========== ========== ========== ======

Clean, 720 packets a draw, with the alternation:

====== ====== ========== ====== ====== =========== ========== ========== ======
draw   seed   pads lost  wrong  late   model lost  deciding   latency    spread
====== ====== ========== ====== ====== =========== ========== ========== ======
0      19     0          0      0      0           89 to 119  245 to 290 45
1      1019   0          0      0      0           90 to 119  246 to 290 44
2      2019   0          0      0      0           90 to 119  246 to 290 44
3      3019   0          0      0      0           91 to 118  248 to 289 41
4      4019   0          0      0      0           90 to 117  246 to 287 41
5      5019   0          0      0      0           90 to 117  247 to 287 40
6      6019   0          0      0      0           89 to 118  245 to 289 44
7      7019   0          0      0      0           89 to 118  245 to 289 44
all           0          0      0      0           89 to 119  245 to 290 45
====== ====== ========== ====== ====== =========== ========== ========== ======

150 kHz off (offset), 160 packets a draw, with the alternation. No draw at
any index lost a packet at the pads or on the model, or had one wrong or
late, so the table gives the latency of each draw:

========= ====== ============ ============ ============
draw      seed   index 0.5    index 0.45   index 0.55
========= ====== ============ ============ ============
0         20     245 to 287   245 to 292   245 to 289
1         1020   245 to 288   246 to 292   245 to 289
2         2020   244 to 286   245 to 290   246 to 288
3         3020   243 to 289   245 to 287   245 to 287
4         4020   246 to 287   242 to 287   244 to 288
5         5020   245 to 289   244 to 285   248 to 287
6         6020   246 to 288   247 to 289   246 to 287
7         7020   245 to 287   245 to 287   245 to 287
all              243 to 289   242 to 292   244 to 289
deciding         88 to 118    87 to 120    88 to 118
========= ====== ============ ============ ============

With the first preamble bit's frequency held under the rising ramp:

============== ====== ====== ========== ====== ====== =========== ========== ========== ======
case           draw   seed   pads lost  wrong  late   model lost  deciding   latency    spread
============== ====== ====== ========== ====== ====== =========== ========== ========== ======
noise          0      18     0          0      0      0           84 to 123  237 to 296 59
noise          1      1018   0          0      0      0           77 to 123  227 to 296 69
noise          2      2018   0          0      0      0           80 to 124  232 to 298 66
noise          3      3018   0          0      0      0           82 to 124  234 to 298 64
clean          0      19     0          0      0      0           88 to 118  243 to 289 46
clean          1      1019   0          0      0      0           88 to 119  244 to 290 46
clean          2      2019   0          0      0      0           87 to 119  242 to 290 48
clean          3      3019   0          0      0      0           87 to 118  242 to 289 47
offset, 0.45   0      20     0          0      0      0           85 to 118  239 to 289 50
offset, 0.45   1      1020   0          0      0      0           89 to 118  245 to 289 44
offset, 0.45   2      2020   0          0      0      0           87 to 118  242 to 289 47
offset, 0.45   3      3020   0          0      0      0           90 to 116  246 to 286 40
============== ====== ====== ========== ====== ====== =========== ========== ========== ======

So 15,520 packets with the first bit held and 33,600 with the alternation
were received, 49,120 in all.

Latency
-------

The largest stamp, 300 cycles, is that of packet 196 of noise draw 6
(channel 31, lane 0, address 0x71764129), whose model decides it 126 samples
after its completing sample. That is the specification's limit of 300
cycles itself. In that draw 3 other packets lie above 293 cycles (294, 296
and 298), and the RTL before the change stamps the same four packets at the
same latencies, so the change did not move them. The spread of 55 to 69 cycles within a noise
draw has the window's known cause (lane document, section Latency) and
misses the specification's spread of one cycle as before.

The smallest stamp, 227 cycles, is that of packet 388 of noise draw 1 with
the first bit held (channel 35, lane 1, address 0x8E89BED6, carrier
+0.6 kHz), 4 cycles inside the window. The same packet lies at 263 cycles
with the alternation and at 263 with the first bit held on the RTL before
the change, so here the decision came one bin sample earlier. We traced it
on the model. Before the change the estimate stepped to -479 sixteenths on
the pair of the held bit and took five more symbols to settle, and the
search locked at frame 4447. With the change that pair moves nothing, and
the search locks at frame 4435, three symbols earlier, so the align is
judged earlier too. It is judged at frame 4471, the first decision from the
lock's eighth symbol that ends three alternating ones, on the comparison
read at frame 4470. There the phase-1 energy leads phase 0 by exactly the
align's margin (48 against 44), not more, because the phase-1 sample of the
symbol before had brought it down from 54. No move is made, the lock counts
the align as judged, and phase 1 then leads phase 0 by 10 to 27 over the
whole address, so the last address bit is decided a sample early. Before
the change the lock's align moved the timing one sample later at frame
4477. The mended model's visits, with the energies before and after each::

   frame  phase  energies before       energies after     offset  total  lock
   4466   1 -> 2 [41, 54, 43, 23]      [41, 48, 43, 23]      -38             8
   4467   2 -> 3 [41, 48, 43, 23]      [41, 48, 43, 23]      -38   -108      9
   4470   1 -> 2 [44, 48, 43, 18]      [44, 54, 43, 18]      -38             9
   4471   2 -> 3 [44, 54, 43, 18]      [44, 54, 40, 18]      -38    155     10
   4579   2 -> 3 [40, 60, 55, 37]      [40, 60, 61, 37]      -38    138     OPEN

Over the four noise draws with the first bit held, the change moved the
deciding bin set of 81 to 109 packets a draw one bin sample earlier and of
57 to 68 one later, against 23 to 40 either way in the eight draws with the
alternation. Three packets with the first bit held were decided below 82
samples, packets 388 (77) and 1851 (81) of draw 1 and packet 2511 (80) of
draw 2, the last also on the RTL before the change.

Before the change
-----------------

The same draws on the RTL before the change, except the offset draws with
the alternation, which search 2 already ran on it:

============================== ======== ============= ============ ============== ==============
input, draws                   packets  lost, before  lost, after  latency,       latency,
                                                                   before         after
============================== ======== ============= ============ ============== ==============
noise, 0 to 7                  24,000   0             0            235 to 300     236 to 300
clean, 0 to 7                  5,760    0             0            243 to 290     245 to 290
noise, first bit, 0 to 3       12,000   1             0            232 to 298     227 to 298
clean, first bit, 0 to 3       2,880    0             0            245 to 292     242 to 290
offset 0.45, first bit, 0 to 3 640      0             0            244 to 292     239 to 289
============================== ======== ============= ============ ============== ==============

On the model the losses were the same as at the pads. The packet lost before
the change, as the script printed it::

   BENCH noise_1_first before: FAIL, lost 1 of 3000, wrong 0, unexpected 0, late 0, off the deciding bin set 0, latency 237 to 296 over 2999, spread 59 (10 s)
     lost packet 666: channel 3 address 71764129 entry 1 amplitude 2.20 offset +17.5 kHz index 0.5 ramp first completing 190480, the model lost it too

We did not trace it. The draw can be written again with
``scripts/receiver_draws.py draw noise 1 --ramp first``.

Commands
--------

::

   git worktree add --detach build/premend 3e7f9e0
   scripts/receiver_draws.py build --rtl rtl --out build/bench_head --jobs 3
   scripts/receiver_draws.py build --rtl build/premend/rtl --out build/bench_premend --jobs 3
   scripts/receiver_draws.py draw CASE K [--index 0.45] [--ramp first] --out build/draws \
       --bench head:build/bench_head/bench:model/lane.py
   scripts/receiver_draws.py draw CASE K [--ramp first] --out build/draws \
       --bench before:build/bench_premend/bench:build/premend/model/lane.py

The 52 draws on this RTL ran three at a time in 8 minutes on a machine
loaded to about 10 on 15 cores, and the 28 before the change in 7. A noise
draw took 67 to 71 s (the model 54 to 57 s, the bench 10 s), a clean draw 34
to 36 s (28 to 30 s and 5 to 6 s) and an offset draw 8 to 9 s (6 to 7 s and
1 s). The packets above were found with the bench's ``+verbose`` on the
draw's case. With ``STAMP_LATENCY`` at 158 in a copy of the RTL outside the
tree, offset draw 0 failed with 14 of 160 stamps late, latency 295 to 337,
so the late count and the latency line are read from the bench as it
reports them. The bench counts a late packet as wrong too.

What is not shown
-----------------

The window holds on these draws, but the align is judged once per lock on
one comparison against a margin of 4, and a single noisy phase-1 sample
moves that energy by 6 here, so a lock whose align fails to move decides a
sample early. Packet 388 lay 5 samples inside the window's lower end of 72
after such a miss. How far below these draws such a packet can fall was not
measured. The draws with the first bit held use the case's two addresses
only, and those with the bare carrier under the ramp were not run at the
pads. As in search 2, eight draws cannot resolve a loss rate near one in
24,000, the draws at 0.45 and 0.55 reuse the packets at 0.5, the benches
were built by the script and not by sign-off, and no netlist was run.
