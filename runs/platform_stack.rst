Seven-layer platform check
==========================

``make platform`` built ``build/platform/asap7`` from the installed kit. Six files changed,
all by removal of M8, V8, M9 and V9 entries, and the other 191 files are byte-equal::

    check_stack: lef/asap7_tech_1x_201209.lef differs from the kit by removal only
    check_stack: technology layers V0 M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7
    check_stack: 197 files compared, 6 changed
    check_stack: PASS

To see the check fail, a scratch copy of the built platform had its M7 block deleted from the
technology LEF as well. The check stopped on it with exit status 1::

    check_stack: FAIL lef/asap7_tech_1x_201209.lef: differs beyond the removed layers (lost: LAYER M7)
    check_stack: FAIL lef/asap7_tech_1x_201209.lef: layer M7 is missing
    check_stack: FAIL lef/asap7_tech_1x_201209.lef: layers differ from the kit's without M8, V8, M9 and V9

A missing platform folder also fails. OpenROAD reads the built technology LEF as 26 layers
and 6 vias, with V7 and Pad above M7 and no via or via rule that uses them.
