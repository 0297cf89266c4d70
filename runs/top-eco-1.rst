Top ECO 1: hold, slew and the shift-mode trees on top-route-7
==============================================================

The top's ECO stage (``make copy_top-eco``: ``copy_top-eco-grt``, then
``copy_top-eco-route``) on top-route-7's final database and SPEF, 6 threads
on CPUs 8 to 13, with the partition's hand-off engine-eco-3. Its layout is
the top's new hand-off, which ``signoff/copy_top.toml`` and the project's own
checks now read.

Changes against the stage as it stood
-------------------------------------

- The flow's shift phases start at the one pin that drives all of a phase's
  clock mux inputs (``flow_constraints.tcl``), not at the mux inputs. Its
  view of top-route-7 then reads sign-off's shift-mode hold of -219.1 ps at
  SS on the same path (design review row 55); before, it read -106.1 ps as
  its worst hold at SS.
- The management tree trimmed in shift mode: buffers of the tree stage's
  chain behind the management clock's mux come out, one first to measure
  its step, until the management registers' mean shift_clk_0 arrival meets
  the core registers' at SS.
- Leaf copies for register clock pins over 55 ps at either corner, the
  partition's ECO code, now shared (``flow/common/leaf_copies.tcl``).
- The stage saves its database after the global route
  (``6_0_eco_grt.odb``), where it can be judged, and the detailed route
  starts from it (``eco_route.tcl``).

The repair, in the flow's view
------------------------------

Top-route-7's SPEF at both corners (WC and BC), both modes at once.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WC
     - Hold WC (TNS)
     - Hold BC (TNS)
     - Slew / capacitance misses
   * - before
     - -342.6 ps
     - -219.1 ps (-35,774.5)
     - -158.2 ps (-40,987.1)
     - 675 / 5
   * - management tree: 6 of 9 chain buffers out, 32.6 ps each; shift_clk_0
       at the management registers 585.4 ps against the core's 584.4 ps
       (775.6 before)
     - -342.6 ps
     - -59.7 ps (-2,027.9)
     - -83.1 ps (-22,838.0)
     - 675 / 5
   * - 14 leaf copies (the farthest register 168.8 um from its leaf)
     - -342.6 ps
     - -59.7 ps (-1,904.3)
     - -83.1 ps (-22,581.0)
     - 675 / 5
   * - design repair (249 buffers on 323 nets, 139 cells resized) and hold
       repair to 6 ps (3,851 buffers, hold buffer cells barred)
     - -342.6 ps
     - +6.0 ps (0)
     - -22.6 ps (-2,061.1)
     - 115 / 0

The hold repair stayed on engine 0's read stage input ``rd_be[9]`` at BC
(-22.6 ps, from the port ``fab_rd_be[9]``) from its 1,990th iteration to
its last (2,650th) without mending it, and left the rest of the BC misses there
(RSZ-0064); why it takes no more delay there was not looked into. In all, 4,114 new
cells and 7,000 nets routed again globally (32 s, no overflow).

The detailed route
------------------

The first try kept the wires of the untouched nets. The router took up every
net of the die in its first iteration all the same (40% in 20 minutes, as
top-route-7's), and stopped on an untouched scan enable pin of a link stage
flop, which it found without an access point (DRT-1231). The stage now
removes every signal wire and keeps the guides. The second try ended clean:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 25,149
     - 4,749
     - 3,492
     - 224
     - 5
     - 0

2 hours 40 minutes, 36.5 GB at the peak (top-route-7: 23,725 to 0 in 2 hours
33 minutes, 37.3 GB).

Sign-off of this layout is top-signoff-7. Layout picture:
``runs/copy_top_eco_1.png``.
