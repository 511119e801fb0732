Clock tree 2: register-file clocks and hold
===========================================

The clock tree of place_4 was built three times (``make -f flow/flow.mk
flow-cts``), each time with the register-file clock pins taken off before
the tree and hung on the register tree after it (``flow/scripts/cts_pre.tcl``
and ``cts_post.tcl``). TritonCTS builds the 117 clock gates as one tree
(``clk`` for macros, 120 sinks, depth 4) and the 619 ungated registers as
another (``clk_regs``), which it delays by eight BUFx24 to match the gated
branches:

::

    [INFO CTS-0011]  Clock net "clk" for macros has 120 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 619 sinks.
    ... delaybuf_58_clk ... delaybuf_65_clk, clkbuf_regs_0_clk (about 190 ps)

.. list-table::
   :header-rows: 1

   * - try
     - register-file clocks
     - result
   * - cts_2
     - on the register leaf whose latency matches the registers that launch
       into the macro
     - stopped: the read address reaches the macros through the re-read
       multiplexer, which the search did not cross (FLW-0174); after a fix,
       hold repair stopped at the buffer cap (RSZ-0060, 12,733 buffers) with
       -154 ps at the write data pins, because every ungated leaf lies 50 to
       80 ps after the gated write-data registers (about 365 ps)
   * - cts_3
     - on the nearest ungated leaf 60 to 130 ps ahead of the launching
       registers
     - stopped: only one leaf is that early, so 34 of the 36 pins went on
       it and the net ran across the block (hold -4.9 ns)
   * - cts_4
     - a BUFx4 beside each macro, fed from the net into the nearest clock
       gate
     - completed: setup +0.2 ps and hold -44.4 ps after repair, with 22,033
       hold buffers (+10.8% area)
   * - cts_5
     - as cts_4, from the earliest gate input nearby; every clock gate whose
       registers span more than 50 um split into one copy a 50 um stretch
       (126 copies)
     - completed: setup +0.5 ps and hold +10.0 ps (the repair margin) after
       repair, with 11,893 hold buffers (+6.1% area)

Before hold repair, cts_4 had 9,852 endpoints below the 10 ps hold margin
(TNS -140.7 ns, worst -105.5 ps). Most are scan inputs and short paths
between registers on different gated branches, where the 5% derate on
about 400 ps of unshared clock path costs some 40 ps. The register files'
clock pins came out at 484 to 516 ps at the slow corner, not at the level of
the clock-gate inputs as intended, because the nets into the gates lie after
the tree's own delay chains.

Figures of cts_4 (``make figures`` on 4_cts.odb, placement parasitics, clock
wires at M5's resistance):

::

    utilization 0.635 (cells 11416 um2, macros 5009 um2, core 25882 um2)
    slvt_share 0.0076 (614 of 80493 cells)
    clock  sinks       count corner   min_ps   max_ps  skew_ps
    clk    registers   13854 slow      393.5    517.3    123.8
    clk    registers   13854 fast      209.3    293.3     84.1
    clk    sram           36 slow      484.3    515.8     31.5
    clk    sram           36 fast      254.3    272.2     17.9

With the flow's SDC on the same estimate, setup is -21.0 ps (one path,
the core reset into a configuration synchronizer) and hold -44.4 ps. The
skew between the gated and ungated branches and the insertion delay of
about 450 ps were what the next tree had to cut, since the hold buffers
took 2,400 um2 that routing has to pay for.

The gates of the widest gated nets (the crossbar's return and write
registers and the packer's output, over 1,000 registers each across the
whole block) sat at one place, so each gated tree spanned the block behind
its gate. In cts_5 ``cts_pre.tcl`` splits every gate whose registers span
more than 50 um into copies, each placed at the centre of its stretch. The
gated trees are then local, the register-file clocks come from gate inputs
at 193 to 220 ps, and hold before repair fell from -140.7 ns to -46.3 ns
of TNS (7,648 endpoints, worst -94.1 ps at the blend-done tile input).

Figures of cts_5, the tree taken on to routing:

::

    utilization 0.618 (cells 10988 um2, macros 5009 um2, core 25882 um2)
    slvt_share 0.0105 (757 of 71852 cells)
    clock  sinks       count corner   min_ps   max_ps  skew_ps
    clk    registers   13854 slow      359.5    460.4    100.9
    clk    registers   13854 fast      189.6    253.3     63.7
    clk    sram           36 slow      343.7    366.6     22.9
    clk    sram           36 fast      180.5    194.1     13.7

On the flow's SDC and the same estimate, cts_5 has setup -0.5 ps and hold
+6.4 ps. The register files are now clocked 16 to 117 ps ahead of the
registers, as intended.

On global-route parasitics cts_5 showed -499.6 ps at a copy of a
scoreboard allocate gate: the copies load each enable net anew, and the
tree step repairs no slew, so one AO21x2 drove ten gate copies across the
block with a 1,288 ps slew. cts_6 repairs slew and capacitance before
timing (``repair_design``, 79 buffers on 32 nets) and is otherwise cts_5:
setup +0.2 ps and hold +10.0 ps in the repair, 11,891 hold buffers, and on
the flow's SDC afterwards setup -0.2 ps and hold +6.4 ps, with the same
clock figures as cts_5 and 61.9% utilization (11,004 um2 of cells).
