{
  "gates": [
    {"name": "eco_1", "type": "and2", "pins": {"A": "eco_net_1", "B": "no_such_net", "Y": "eco_net_2"}, "near": []}
  ],
  "connect": []
}
