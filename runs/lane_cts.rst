Lane clock tree runs
====================

The lane has one clock, core_clk, with 105 clock gates (ICGx1) in front of
about two thirds of its 5,103 flops, and seven SRAMs. The tree was built on
the placed lane with the flow scripts of commit ee5875f, and for the last
run of commit f1f6ee5, with the flow's clock_tree_synthesis, the
clock wires estimated on M5, and timing repaired in the post-tree hook after
the SDC had been read again with the tree built.

SRAM clock pins
---------------

Two runs took the SRAMs' clock pins off the net before the tree and hung
each on the nearest leaf after it. On the gates' tree the leaves were up to
81 um from the SRAMs, and on the registers' tree up to 105 um, because the
registers sit south of the macro columns::

    sram_clock: g_prefix_macro\[0\].u_sram.u_macro/clk on clknet_leaf_21_core_clk_regs, 104.6 um from its buffer

Hold repair then worked on the SRAM inputs at -104 ps and -232 ps
respectively, and both runs were stopped. With the tree builder's own macro
tree a trial session measured the SRAM clock pins at 334 to 425 ps, the
gates at 220 to 312 ps and the flops at 353 to 418 ps, with the worst SRAM
input hold at +48 ps, so the SRAMs stay on the tree builder's tree.

Scan order and hold
-------------------

With the chains cut from a plain sweep of the lane, hold repair after the
tree stopped::

    [INFO RSZ-0032] Inserted 5439 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst hold paths ended on SI pins (-67 ps), where a chain stepped from
a gated branch to the registers' tree, 60 to 100 ps apart. The chains are
now ordered so that the flops behind one clock gate follow each other (122
changes of branch along 5,103 flops, 12.4 mm of chain), and the hold margin
went from 20 to 12 ps. The next run repaired both setup and hold:

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers
     - Setup WNS after repair (ps)
     - Hold WNS after repair (ps)
   * - Plain sweep, margin 20 ps
     - 5,439, stopped (RSZ-0060)
     - not reached
     - -43.1
   * - Chains by branch, margin 12 ps
     - 3,380
     - +1.7
     - +12.0 (the margin)

The gating checks on the clock gates' enables bind setup after the tree
(-90.8 ps before repair), because a gate's clock pin arrives 60 to 100 ps
before the flops that drive its enable.
