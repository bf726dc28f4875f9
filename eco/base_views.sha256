# Views of release 1.2 that a rebuild reproduces, typed in from the run record
# "Closing sign-off and release 1.2", section Hand-off views; the GDS is left out because of its time stamps
c36dd4ca55b1e653647a340624574d2bd24d9d82b00fea068a5a802590808543  tbm.lef
c16bfdbea417a11b9ecf9d0a33bffccc48a81aebda159ea2a35c07dcafab6a39  tbm.sdc
a722b656fa0ab47ce66668bda996fd8887372d4fc87fb56a4567fede4a989730  tbm.spef
3c410dfaa1723a46e2c780a3d2c2fd10053188b671e0ed98052a50841e37e4e9  tbm.v
9e402c15498ede655caa660cdb4fc53fa83961393589e03f7f75241c29ee8c2f  tbm_fast.lib
7e8963ab4020254be864e216b55cdd2db282aa7d2d2514d94fa57f22f790f1fa  tbm_shift.sdc
1ea1f30497c2bb951484a248708da2aab8f210d0181b02b18b483917fb86f01a  tbm_shift_fast.lib
981551b132acc7a8ce6ff5675476392594804a72a3cfe726d3bbdc5c44b14ca5  tbm_shift_slow.lib
f7de0340fbddd24615c622764ecb20c30fc6010910aee260285e1c8723e92a55  tbm_slow.lib
