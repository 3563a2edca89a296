Slice, first clock tree
=======================

The placed slice of commit 9623c05 was taken on to clock tree synthesis with the flow's own steps (``do-cts`` on eight threads), as a first look at the next stage. It stopped in the hold repair that follows the tree::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4199 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The last endpoint that the repair worked on was a data macro's write-data pin, ``g_pair[0].u_east.u_macro/wd_in[132]``, at -25.5 ps of hold slack, with -3,780 ps of total hold slack left. The tree builder put the macros' clock pins on the same tree as the registers that drive them, and the fakeram inputs need about 50 ps of hold at every corner. The staging register feeds all four macros' 256 write-data pins, so about 1,000 pins each wanted several buffers.

Nothing was changed after this run. The fix to try first is the one known for this kit: disconnect the macros' clock pins before the tree, build the register tree, and hang the macros on it afterwards, so that the macros are clocked late rather than early against the staging register, and set the clock wire estimate to M5.
