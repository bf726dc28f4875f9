{
  "gates": [
    {"name": "eco_1", "type": "buf2",
     "pins": {"A": "_000014_", "Y": "eco_net_1"},
     "near": ["gen_port\\[1\\].u_port.response_data\\[85\\]$_DFF_P_"]}
  ],
  "connect": [
    {"inst": "gen_port\\[1\\].u_port.response_data\\[85\\]$_DFF_P_", "pin": "SI", "net": "eco_net_1"}
  ]
}
