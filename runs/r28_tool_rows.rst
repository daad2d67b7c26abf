r28: 1.6.1's ``tool:`` rows tried again
=======================================

Both ``tool:`` rows of ``oatmeal-dd`` were tried again on r23's layout of
1.6.1 (final DEF sha1 ``a6cdd813837d0f96423c4f3486eada78bdd35259``), from a
clean checkout of commit a0952c4 on 2026-12-23 with sign-off 1.6d, in two
partial runs with output folders of their own, side by side, 4 jobs each:

==================================================  ====================  ==================================================
command                                             time                  result
==================================================  ====================  ==================================================
``signoff run signoff/oatmeal_dd.toml --only sdc``  09:41:19 to 09:47:50  SIGNOFF PARTIAL, ``sdc`` open: ``output_delay/func``
                                                                          and ``output_delay/bist`` read ``nand_io``'s
                                                                          budget as [-15.18, -11.18] ns, as in r23
``--only parasitics``, the same configuration       09:42:01 to 09:45:22  SIGNOFF PARTIAL, ``parasitics`` open: 1 of 54,512
                                                                          loaded nets partial at each corner,
                                                                          ``spare_22_tielo_0``, as in r23
==================================================  ====================  ==================================================

Both rows stay open with their ``tool:`` reasons, which now name this run.
The same row on the nand_io budget of 1.4.1 and 1.5.1 was not run again
here; r23 and r24 read it with the same sign-off version.
