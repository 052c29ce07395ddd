Top clock tree
==============

Run T5 (``r2``) took ``galop_ocu`` (RTL of commit e999541, 13,048 own cells)
through scan stitching and the clock tree, with the partition views of the P7
global route. The 32 chains came out at 2,550 and 2,549 flops in group 0 and
2,000 in groups 1 to 3.

The eight partition clock pins were balanced to within 18 ps (857 to 875 ps
at SS), but the top's own registers landed between 1,040 and 1,510 ps::

    clk_core registers       1,100 .. 1,510 ps (2,027 of 4,400 within 1,250..1,300)
    u_part0/clk                987 ps    u_part3/clk   898 ps
    latest: spine registers of the far partitions (spine_fill_req_ppn[7],
            north_fill_rsp_valid[0]) at 1,510 ps

After repair, setup at SS in ``func`` was -378.9 ps (TNS -6,345 ps) and hold
-132.9 ps with 10,298 hold buffers. Global routing was stopped after ten
minutes, still removing overflow at extra iteration 17 of 50, with the 30 um
spine carrying the top's cells and the hold buffers.

The cause is the tree, not the logic. One tree spans the 800 um column,
because each partition's spine registers sit beside that partition, and the
builder pushes the top's registers behind the partitions' 414 ps insertion.
The next run clusters each partition's spine registers at its channel with a
branch of their own (or builds the column trunk by hand) and balances those
branches against the partition pins. The top is not routed in this pass.
