{
  "gates": [
    {"name": "eco_1", "type": "and2",
     "pins": {"A": "_020705_", "B": "_020704_", "Y": "eco_net_1"},
     "near": ["u_ring.cfg_copy[5]$_SDFFE_PP1P_", "u_ring.cfg_copy[4]$_SDFFE_PP0P_"]}
  ],
  "connect": [
    {"inst": "u_ring.cfg_copy[5]$_SDFFE_PP1P_", "pin": "D", "net": "eco_net_1"}
  ]
}
