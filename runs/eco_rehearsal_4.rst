Rehearsal ECOs on release 1.4's base, the route held and the SRAM pin on a buffer
=================================================================================

The top's rehearsal ECO on release 1.4's base (eco-top-hold-3) left two
things open. Sign-off's ``frozen`` comparison counted 148 nets rerouted where
the stage had touched 3, and the delay spare's output became a new SRAM
control net over the glitch bar. Both were taken up on the same base, the
routed databases of commit 80977aa, with the ECO built by ``make top-eco
ECO=top_hold THREADS=3``.

Why 148 nets were rerouted
--------------------------

A comparison of the NETS sections of the base's final DEF and the ECO's
found 147 nets with changed wiring and one new net. Two of the changed nets
were touched by the stage (``spare_c08_lo`` and ``net10919``) and the new one
is ``spare_c08_delay_1_out``, so 145 nets were rewired that the patch never
named. None of them moved far. Every one lies within 10 um of the touched
nets' wiring, and for 141 of them the nearest touched wire on the same layer
is the new route of ``net10919``. Their moved wire lies within 0.15 um of it
for 36 nets and within 0.5 um for 34 more, and the remaining 73 sit further
out, where the router made room for the first ring of moved wires. The
changes are short jogs and shifted ends on every layer from M2 to M7 (for
example ``_03683_``, whose M2 to M3 via moved from y = 104.805 to
104.985 um, and ``_00728_``, whose M3 riser moved 0.5 um to x = 68.985 um
with one via more). The 145 nets carry 6,572 vias after the ECO against
6,408 before. Only 7 of them have a routing rule of their own.

The cause is the spacing rule of the touched nets. Release 1.4 routes every
judged net under the rule ``xtalk_quiet``, three times the minimum spacing
(54 nm on M2 and M3, 72 nm on M4 and M5, 96 nm on M6 and M7), and both
``net10919`` (the SRAM address net) and the spare tie ``spare_c08_lo`` carry
it. The rerouted ``net10919`` also took a new path to the spare, 66.2 um
mostly on M3 and M4 where the base had 49.9 um with 13.5 um on M7. The
detailed route first laid the touched nets over the existing wires, which
left 68 violations after its first iteration (50 of metal spacing, 16
shorts and 2 of cut spacing, on M2 to M6), and cleared them in the second by
moving the neighbours out of the rule's spacing. The router's log lines are
quoted in the tools notes (Tools, section "ECO route").

Release 1.3 had no such rules, and there the same stage rerouted the three
touched nets alone. Fill and antenna repair play no part, since the stage
placed no filler and its log has no antenna cure, and there is one detailed
route pass.

The fix
-------

The stage now marks the wires of every other routed net ``FIXED`` for the
detailed route and gives each net its own wire type back afterwards. With
that, the same patch changed exactly its three nets. The first iteration
left 6 violations, which the second cleared among the touched nets, and the
router reported 11 places where a touched net could not keep its full
spacing beside a fixed wire, which it left so.

The first attempt set ``dont_touch`` on the 21,549 other routed nets instead.
The router ignored it, and the ECO's DEF came out identical to that of
eco-top-hold-3, with 147 changed nets and the same 68 violations in the
first iteration.

The glitch on the SRAM pin
--------------------------

The delay spare (``HB4xp67``) holds its output through 24 kohm at SS, and in
eco-top-hold-3 it drove ``addr_in[4]`` of ``u_gain_a`` over 29.5 um of wire
without a routing rule, which gave 26.7% of VDD against the bar of 25%. The
patch now takes the spare buffer of the same cluster as well
(``spare_c08_buf_0``, ``BUFx2``, 0.8 um from the delay cell). The delay cell
drives only the buffer's input and the buffer drives the SRAM pin. The delay
stays behind ``load_slew11239`` rather than in front of it, because that
buffer's net also feeds ``addr_in[4]`` of the other three SRAMs through
``load_slew11240``. A new net now takes the routing rule of the net it is
cut from, so both new nets are routed under ``xtalk_quiet``.

``signoff run eco/top_hold/ttr_top.toml --only frozen,parasitics`` gave the
ECO's extraction (not a sign-off run)::

  PASS  frozen       3 of 3 items passed, 197 s
  PASS  parasitics   3 of 3 items passed, 311 s

``frozen`` found 0 changes in ``base_layers``, ``pins`` and ``outline``, 0
cells added, removed, resized or moved, and 4 nets rerouted, which are the 4
that the stage touched. ``make top-eco-xtalk ECO=top_hold`` then ended OPEN
on the same ten pending items as the base, with 35 items passing and the
selftest failing its three bad inputs. The glitches of the nets around the
edit, from the screen with its list of each kind lengthened:

=========================== ============ ============ ======== ======== ========
Net                         Driver       Rdrv (kohm)  Base     ECO 3    ECO 4
=========================== ============ ============ ======== ======== ========
``spare_c08_delay_1_out``   ``HB4xp67``  23.97        \-       26.7%    1.0%
``spare_c08_buf_0_out``     ``BUFx2``    2.01         \-       \-       13.1%
``net10919``                ``BUFx3``    1.67         21.1%    \-       24.4%
``net4212``                 ``BUFx2``    1.75         23.9%    \-       24.0%
=========================== ============ ============ ======== ======== ========

The screen of eco-top-hold-3 listed only the worst nets of each kind, so its
figures for the other nets are not known. The delay cell's net is now
1.2 um long with 0.16 fF of wire, and the buffer's net 34.3 um.

The top keeps 34 judged nets over the bar, the same nets as on the base
(14 of them SRAM control nets, of 79 judged now against 77), where
eco-top-hold-3 had 35.

Figures
-------

================================ ==================== ==================== ====================
Figure                           Base (release 1.4)   ECO (eco-top-hold-3) ECO (eco-top-hold-4)
================================ ==================== ==================== ====================
spares                           \-                   delay                delay and buffer
nets touched by the stage        \-                   3                    4
nets rerouted (``frozen``)       \-                   148                  4
hold at FF at the end, stage     +10.7 ps             +87.0 ps             +74.2 ps
setup at SS at the end, stage    +589.2 ps            +401.7 ps            +435.8 ps
stage's worst setup SS / hold FF +68.0 / +10.0 ps     +67.9 / +10.0 ps     +68.0 / +10.0 ps
top hold at FF, sign-off         +8.9 ps              +9.7 ps              +9.7 ps
top setup at SS, sign-off        +80.8 ps             +80.7 ps             +80.8 ps
top under the bound, setup/hold  -114.0 / -39.5 ps    -114.0 / -39.4 ps    -114.0 / -39.5 ps
judged nets over the glitch bar  34                   35                   34
================================ ==================== ==================== ====================

The sign-off figures of eco-top-hold-4 come from ``signoff run
eco/top_hold/ttr_top.toml --only slack`` in a folder of its own::

  PASS  slack        36 of 36 items passed, 253 s
  figures: period_ns=0.891 setup_slack_ns=0.080766 hold_slack_ns=0.009703

The route with the old patch and the other wires fixed (between the two
commits) read +97.9 ps of hold at the end, since it took a longer path.

The tile
--------

The tile's rehearsal was built again with the held route, unchanged
otherwise. eco-tile-hold-3 had rerouted 5 nets for 3 touched (``_04152_``
and ``net301`` moved as well), and now the DEF comparison finds the 3
touched nets alone (``_00504_``, ``spare_c03_lo`` and the new
``spare_c03_delay_0_out``). Hold at ``break_s4[4]/SI`` goes from +10.2 to
+76.2 ps at the stage (+73.2 ps in eco-tile-hold-3) and setup from +752.9
to +594.6 ps. The final check reports metal inside the spacing of a
routing rule at 4 places, the first beside the clock net
``clknet_leaf_2__02391_``.

``signoff run eco/tile_hold/ttr_tile.toml --only frozen,parasitics`` passed
both (59 and 178 s) and counts 3 nets rerouted, with 0 changes in the base
layers, pins and outline and 0 cells added, removed, resized or moved. After
``signoff run eco/tile_hold/ttr_top.toml --only parasitics`` (270 s),
``make tile-eco-xtalk ECO=tile_hold`` ended OPEN on the same ten pending
items, with 35 items passing and the selftest failing its three bad inputs.
The tile keeps every glitch item under the bar (the worst clock net at
15.7%, scan enable at 11.7% against 11.6% on the base) and +11.9 ps setup and
+1.7 ps hold under the bound, as on the base.

Open points
-----------

The full sign-off of the new layouts was not run: at the top only
``frozen``, ``parasitics`` and ``slack``, in the tile only ``frozen`` and
``parasitics``, so the tile ECO's slack at sign-off and the chip netlist
run on its views are not checked. ``net10919`` is at 24.4% of VDD, 0.6 points
under the bar, up from 21.1% on the base, because its route to the spare is
longer and misses its full spacing at a few places beside fixed wires (5 by
the router, 2 by the final check).
