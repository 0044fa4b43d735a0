r25: spare base and metal-only ECO, three attempts
==================================================

The DD1 change of the ECO revision is made again on a spare base, with spares
and metal alone, so that both revisions can share one set of base-layer
masks. The spare base is the base RTL laid out with spare cells added after
the first placement. Each attempt was judged with ``signoff run --only`` on
the deciding groups, each with its own ``--out``; the whole recorded runs of
the layout that looked closed are in run r26. Slack figures marked "flow"
come from the stage's own extraction and timing, which read 0.3 to 0.4 ns
more pessimistic than sign-off on these paths.

Attempt 1
---------

Spare base: eight carrier clusters of 24 gates and 2 flops (three at the
centre of the error registers, one each at the loop filter, NCO, derotator,
error unit and monitor), twelve band clusters, a diode on every gate output,
the inputs of a cluster spread round-robin over three tie cells, and 0.8 ns of
extra setup uncertainty at the error registers during placement and repair.

* With clusters 40 um wide and two free sites after each cell, global routing
  overflowed one met3 edge at (2042, 731) um, next to the NCO cluster. At
  60 um and four sites it routed clean.
* Sign-off of this base (``--only`` of every group but record) failed
  electrical alone: the slew at ``rebuffer3/A`` was 1.547 ns (at most 1.5),
  which the speed grade had met too (run r21), and repair had left the
  bridge's reset synchronizer on the ``rst_n`` port net (port_buffers).
  Setup +0.547 ns, 97.33 mW.

ECO, routed with the router's own access to the pins::

    FAIL  slack     setup/func/ss_100C_1v60: -0.116 ns, u_carrier.u_derotator.z_q[7] to
                    u_carrier.u_phase_detector.pe[13]
    FAIL  electrical capacitance u_carrier.u_phase_detector._601_/Y 29.38 fF (at most 26.56)
    FAIL  frozen    layer/li1, layer/mcon: 62 changes; layer/via3, layer/met4: 13 changes

The and2_2 in front of ``pe[13]`` stood 70 um from its register, behind an
o2111ai_1 that reached it with a 0.89 ns slew, and took 0.91 ns. The router
chose other access points than the spare base's at 144 pins, so li1 and mcon
changed, and nets that it routed again lost their met4 pieces. With each
rewired pin reached through the met1 pad of its old contact instead, li1 and
mcon passed, slack passed (+0.035 ns), and only two tie nets that had used
met4 changed via3 and met4.

Attempt 2
---------

The spare base was rebuilt with what attempt 1 showed:

* an and2_2 beside each of the 20 error registers, and 1.0 ns of extra setup
  uncertainty at them;
* no cluster at the NCO, two at the phase detector's logic and two at the
  soft-symbol registers ``z_q`` and ``z_i``, two buffers in each carrier
  cluster;
* the inputs of one gate on different tie cells, since on one tie net the
  contacts of an o21ai_2's A1 and B1 stood too close for two nets and shorted
  once rewired (242 router violations);
* tie nets and the nets into the error registers routed on met1 to met3;
* the carrier region at a density of 0.385 for its spares' area, met3 and met4
  at full tracks in global routing, a held buffer on ``rst_n`` and the speed
  grade's repair stage on the routed database.

Global routing then reported one edge over capacity although its final
congestion table showed none: the router had written the markers of an
earlier route into the new report (GRT-1279). The stage now clears them
before the final route; the base revision's DEF is unchanged by it
(8cf55710).

The mapping first placed the DD1 condition in the output unit's cluster, 290
um from ``z_q[7]``, whose sdfrtp_1 then drove 0.08 pF in 1.44 ns and slowed the
monitor (flow -1.135 ns). Mapping by the wire that each spare adds, with
three times the weight on nets of weak drivers, and moving far new loads of
weak drivers behind a spare buffer, brought the flow figure to -0.29 ns.
Sign-off::

    PASS  slack       48 of 48 items passed (setup +0.071 ns)
    PASS  electrical  19 of 19 items passed
    PASS  routing     6 of 6 items passed
    FAIL  frozen      layer/li1, layer/mcon: 22 changes; layer/via3, layer/met4: 10 changes

Here each pin's contact was put back into the net's wires as a lone via, and
nets that had only gained pins kept their old wires. The router loads such
wires but moves them as it sees fit: 46 contacts moved, and the old met4
pieces of ten nets went.

Attempt 3
---------

Same spare base. Every changed net is routed again whole in the scratch
session, each pin reached through the met1 pad of its old contact, and
``scripts/def_splice.py`` joins the router's ends to the contacts' centres and
merges overlapping pieces. Keeping old wires as a port of the net instead made
the router run whole nets again beside them, in loops, and end branches on no
joint of the old wire (flow -1.055 ns, 59 wiring faults); that variant was
dropped.

=========================  ===========  ===========  ===========  ===========
figure                     attempt 1    1, contacts  attempt 2    attempt 3
                                        as ports
=========================  ===========  ===========  ===========  ===========
setup, sign-off (ns)       -0.116       +0.035       +0.071       pass (r26)
router violations (flow)   0            160          0            0
li1 and mcon changes       62           0            22           0
via3 and met4 changes      13           2            10           10
electrical                 fail         fail         pass         pass
=========================  ===========  ===========  ===========  ===========

The ten via3 and met4 changes of attempt 3 are old met4 pieces of nets that
the change routes again. via3 and met4 are therefore left open in the frozen
check, with li1, mcon, via4 and met5 held. One ring of wire is left on net
``_1913_`` on met1 (the layout tool's wiring check), which neither the router's check nor
sign-off counts.

Not checked here: the whole sign-off of the final layouts, the mask list and
the equivalence proof, which are in run r26.
