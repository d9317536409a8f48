Horizontal capacity of the top
==============================

The first column of the bus plan: at the row channel's west mouth, over the
middle of each slice column and at each column crossing, the horizontal
demand of the long buses against the horizontal tracks.

How it was measured
-------------------

``make pme_top-capacity`` runs ``scripts/channel_capacity.tcl`` on a placed
database (``PME_TOP_CAPACITY_ODB``). Demand at a cut is the count of nets
whose pins lie on both sides of it, and, after the slash, of those whose pins
all lie within the row channel's height (12 um, y = 121.2 to 133.1 um), which
the router can only take through the channel or by a detour. A net counts
with the bus at the head of its chain of buffers and inverters: a named net
(``gate_data``, a port) or, for the generated names, the unit that drives
it. Tracks are the horizontal tracks of each layer inside the channel, and of
M6 over one slice row, all of them and those clear of the supply rails and
straps. M2 also carries the pins and local wiring of the cells placed in the
channel (the stations and the clock roots), so it is not free for buses.

Two databases were read: run 13's placement (``3_place.odb``, table
``pme_top_capacity_13.tsv``), and the same global placement with the bus
lanes of commit 5972c45 laid on it, repaired and legalized in a scratch
session (``pme_top_capacity_13_lanes.tsv``). A lane ends in a repeater in
each column channel, so at a crossing the lane segments end on the cut and do
not count; over a column they count in the first figure and not in the
second.

Demand (all nets / nets within the channel's height)::

    cut               ingress       job lag-power    window     reset      scan     clock     other     total
    west mouth        630/270    116/29      21/5    116/27       5/2      17/1       5/1      32/2   942/337
      with lanes      691/200     122/2      21/5    120/31       6/1      14/1       6/1      38/1  1018/242
    over column 0     193/150    112/61     84/36    119/84       4/2      15/3       7/4      13/1   547/341
      with lanes        193/1    115/11     91/42    118/53       4/2      15/3       7/3      14/3   557/118
    crossing 0-1      191/187   113/113   153/144   119/104       4/2       7/0       4/1      10/1   601/552
      with lanes          0/0     15/14     29/24   117/101       3/1       7/0       2/1      11/2   184/143
    over column 1     133/128   113/112   172/161   119/104       4/3      12/2       3/2       9/3   565/515
      with lanes        133/0    114/13    177/41    119/66       4/2      12/2       3/2       9/4   571/130
    crossing 1-2      128/127   113/113   243/243   119/119       1/1       5/0       1/0       7/3   617/606
      with lanes          0/0     15/14     27/18    117/81       1/1       5/0       1/0       7/1   173/115
    over column 2       64/63   114/100   257/217     119/7       3/3      10/2       2/1       7/5   576/398
      with lanes         64/0     113/0    259/31    119/45       3/3      11/3       1/0       7/6    577/88
    crossing 2-3        64/64    113/99   333/292     119/7       1/1       3/1       1/0       5/3   639/467
      with lanes          0/0      17/3     25/12    119/83       1/1       3/1       1/0       5/4   171/104
    over column 3         0/0      15/0    333/10     117/0       1/1       7/1       1/0       4/4    478/16
      with lanes          0/0      15/0     332/7     117/0       1/0       7/1       1/0       4/4    477/12

Tracks, clear of supply shapes of all: M2 272 of 309 (264 at the crossings),
M4 247 of 247 and M6 176 of 186 inside the channel at every cut; M6 over a
slice row 1,720 of 1,860 (lower row) and 1,721 of 1,861 (upper row).

Reading
-------

* In run 13's placement 540 to 606 nets had to cross each column crossing
  within the channel, against about 420 tracks on M4 and M6 and what the
  cells leave of M2: the lag-power streams from the stations to the
  combiners (64 bits from each station, 243 nets at crossing 1-2, 292 at
  crossing 2-3), the ingress lanes (32 bits to each station), the job
  channels and the window units' broadcasts (about 115 each). M6 over the
  slice rows, about 1,720 free tracks a row, carried almost nothing.
* The bus lanes take every long net with all its channel pins on one side of
  the channel (the ingress lanes and the lag-power streams, and most of the
  job channels' point-to-point nets) to a free M6 track over that side's
  slice row, 308 lanes over the upper row and 302 over the lower, on every
  fourth free track (0.256 um apart) up to 102 um from the channel, with a
  repeater in each column channel and strip edge on the way (1,953
  repeaters). The nets within the channel's height fall to 104 to 143 at the
  crossings and 88 to 130 over the columns, mostly the window units'
  broadcasts, which reach stations on both sides and stay in the channel.
* Global route of these two placements with the layer settings of the
  global-route stage: run 13's placement left 1,476 overflowing tiles after
  one pass, 1,739 units of it horizontal in the channel; with the lanes one
  pass left 2,403 tiles, all but 35 units over the slices: over the lower
  row nearly all in two tile rows (y = 34.8 and 107.7 um) along the whole
  width, where the router reads an M6 capacity of 3 a tile against the 8 or
  so of the others, and four lanes met. Why those tile rows have less M6 was
  not found; an M8 strap lies over one of them. The 30 extra rounds then
  ended with no overflow after 333 s in all, with 928,340 um of wire (run 13's
  stage: 2 h 58 min and 1,270,950 um).
* The track counts overstate what the global router offers over a slice row:
  with the lanes on every second free track (and clear of the M8 straps as
  well) one pass overflowed by 6,108 units over the slices, against 2,527 on
  every fourth, so its M6 capacity there is about 3 a tile of 0.57 um, some
  600 lanes a row. In top run 14 the rounds against the remaining overflow
  moved 297 of 847 lane segments into the row channel on M2 and M3
  (``pme_top_route.rst``, run 14).
