r28: the B stepping's ECO on the r25 partition
==============================================

The B stepping raises hold uncertainty to 10 ps and lowers the data
transition limit to 110 ps (``SIB_STEPPING=B``). Its ECO runs on a copy of
the A stepping's routed database and may only add, resize and swap cells, so
the tree, ports, pins and outline stay as routed. On the r21 partition it
could not pass, since the timer holds the frozen tree's pins to the 110 ps
data limit too and 10 of them read 110 to 144 ps (r23). The r25 tree reads
at most 63.0 ps (r25), so here only data pins are left.

The partition
-------------

The r25 routed database read 184 slew violations at 110 ps before the ECO,
with setup -13.1 ps at SS and hold +3.0 ps at FF (10 ps uncertainty). Two
tries stopped short before the ECO did what it was written to do:

* at 35990db, 31 nets got repeaters, but the nets whose loads are bus
  registers (escaped brackets in their names) got none, since the load names
  matched no pin, among them a 48-load scan enable net. After routing, 15
  pins read 110.0 to 118.0 ps.
* at 2457c54 (loads by pin object, and nets within 2 ps of the limit taken
  too), the selection found no net at all, because in a session of two
  corners the slew report names each pin's corner after it.

At a3c5716 the ECO put repeaters on 54 data nets and 2 on the ``ready``
output, made 91 threshold-voltage swaps (80 for setup, 11 for hold), routed
the changed nets to 0 markers, and read setup +1.8 ps at SS, hold +4.6 ps at
FF and no slew violation on the new extraction (1,354 s on 12 threads).
The ECO changed once more after this run (29b1938, nets found by their
database names, since a bus net's timer name stopped the top's B ECO); none
of the partition's selected nets is a bus net.

``signoff run signoff/sib_part_eco.toml`` (lock compared, ``--record``, 5
jobs) ends with SIGNOFF PASS, 29 checks, ``frozen`` among them with no
change to ports, logic, tree, pins, pin order or outline
(``runs/r28/sib_part_eco_signoff.txt``). The own checks of the B stepping
pass (``runs/r28/sib_part_b_own_checks.txt``).

========================  ==========================  ==========================
figure at sign-off        A stepping (r25)            B stepping (r28)
========================  ==========================  ==========================
setup, func, SS / TT /    +2.2 / +196.2 / +249.8 ps   +1.8 / +196.5 / +251.1 ps
FF
hold, func, SS / TT / FF  +30.0 / +21.1 / +8.5 ps     +25.0 / +16.1 / +4.2 ps
                          (5 ps uncertainty)          (10 ps uncertainty)
hold, shift, SS / TT /    +30.0 / +20.6 / +8.5 ps     +25.0 / +15.6 / +4.2 ps
FF
worst data slew, SS       123.7 ps (limit 150)        108.0 ps (limit 110)
tree input slew, SS       63.0 ps                     63.0 ps
(own check)
port skew, SS             25.6 ps                     25.4 ps
cells moved               none                        none
power on the workload     45.9 mW                     45.9 mW
SLVT share (own check)    4.39%                       4.38%
hold buffers (own check)  5.24%                       5.23%
========================  ==========================  ==========================

The top's B ECO follows on the rebuilt top (r27).
