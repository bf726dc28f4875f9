{
 "generated_by": "eco/position_patch.py (make eco-position-patch)",
 "gates": [
  {
   "name": "eco_1",
   "type": "and2",
   "pins": {
    "A": "_033791_",
    "B": "_036640_",
    "Y": "eco_net_1"
   },
   "near": [
    "_077427_",
    "gen_bank\\[0\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  },
  {
   "name": "eco_2",
   "type": "nand2",
   "pins": {
    "A": "_037048_",
    "B": "_003163_",
    "Y": "eco_net_2"
   },
   "near": [
    "_077427_",
    "gen_bank\\[0\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  },
  {
   "name": "eco_3",
   "type": "and2",
   "pins": {
    "A": "_038814_",
    "B": "eco_net_2",
    "Y": "eco_net_3"
   },
   "near": [
    "_077427_",
    "gen_bank\\[0\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  },
  {
   "name": "eco_4",
   "type": "xor2",
   "pins": {
    "A": "_033736_",
    "B": "_036610_",
    "Y": "eco_net_4"
   },
   "near": [
    "_077374_",
    "gen_bank\\[1\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  },
  {
   "name": "eco_5",
   "type": "nand2",
   "pins": {
    "A": "_036995_",
    "B": "_003168_",
    "Y": "eco_net_5"
   },
   "near": [
    "_077374_",
    "gen_bank\\[1\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  },
  {
   "name": "eco_6",
   "type": "and2",
   "pins": {
    "A": "_038579_",
    "B": "eco_net_5",
    "Y": "eco_net_6"
   },
   "near": [
    "_077374_",
    "gen_bank\\[1\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  },
  {
   "name": "eco_7",
   "type": "xor2",
   "pins": {
    "A": "_033812_",
    "B": "_036647_",
    "Y": "eco_net_7"
   },
   "near": [
    "_077431_",
    "gen_bank\\[2\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  },
  {
   "name": "eco_8",
   "type": "nand2",
   "pins": {
    "A": "_037052_",
    "B": "_003173_",
    "Y": "eco_net_8"
   },
   "near": [
    "_077431_",
    "gen_bank\\[2\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  },
  {
   "name": "eco_9",
   "type": "and2",
   "pins": {
    "A": "_038614_",
    "B": "eco_net_8",
    "Y": "eco_net_9"
   },
   "near": [
    "_077431_",
    "gen_bank\\[2\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  },
  {
   "name": "eco_10",
   "type": "and2",
   "pins": {
    "A": "_033820_",
    "B": "_036654_",
    "Y": "eco_net_10"
   },
   "near": [
    "_077433_",
    "gen_bank\\[3\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  },
  {
   "name": "eco_11",
   "type": "nand2",
   "pins": {
    "A": "_037054_",
    "B": "_003178_",
    "Y": "eco_net_11"
   },
   "near": [
    "_077433_",
    "gen_bank\\[3\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  },
  {
   "name": "eco_12",
   "type": "and2",
   "pins": {
    "A": "_037059_",
    "B": "eco_net_11",
    "Y": "eco_net_12"
   },
   "near": [
    "_077433_",
    "gen_bank\\[3\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  },
  {
   "name": "eco_13",
   "type": "and2",
   "pins": {
    "A": "_033800_",
    "B": "_034387_",
    "Y": "eco_net_13"
   },
   "near": [
    "_077429_",
    "gen_bank\\[4\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  },
  {
   "name": "eco_14",
   "type": "nand2",
   "pins": {
    "A": "_037050_",
    "B": "_003158_",
    "Y": "eco_net_14"
   },
   "near": [
    "_077429_",
    "gen_bank\\[4\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  },
  {
   "name": "eco_15",
   "type": "and2",
   "pins": {
    "A": "_037264_",
    "B": "eco_net_14",
    "Y": "eco_net_15"
   },
   "near": [
    "_077429_",
    "gen_bank\\[4\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  },
  {
   "name": "eco_16",
   "type": "and2",
   "pins": {
    "A": "_033575_",
    "B": "_036602_",
    "Y": "eco_net_16"
   },
   "near": [
    "_074211_",
    "gen_bank\\[5\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  },
  {
   "name": "eco_17",
   "type": "nand2",
   "pins": {
    "A": "_033825_",
    "B": "_003153_",
    "Y": "eco_net_17"
   },
   "near": [
    "_074211_",
    "gen_bank\\[5\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  },
  {
   "name": "eco_18",
   "type": "and2",
   "pins": {
    "A": "_038601_",
    "B": "eco_net_17",
    "Y": "eco_net_18"
   },
   "near": [
    "_074211_",
    "gen_bank\\[5\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  },
  {
   "name": "eco_19",
   "type": "and2",
   "pins": {
    "A": "_033559_",
    "B": "_036600_",
    "Y": "eco_net_19"
   },
   "near": [
    "_074209_",
    "gen_bank\\[6\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  },
  {
   "name": "eco_20",
   "type": "nand2",
   "pins": {
    "A": "_033823_",
    "B": "_001259_",
    "Y": "eco_net_20"
   },
   "near": [
    "_074209_",
    "gen_bank\\[6\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  },
  {
   "name": "eco_21",
   "type": "and2",
   "pins": {
    "A": "_038642_",
    "B": "eco_net_20",
    "Y": "eco_net_21"
   },
   "near": [
    "_074209_",
    "gen_bank\\[6\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  },
  {
   "name": "eco_22",
   "type": "and2",
   "pins": {
    "A": "_033347_",
    "B": "_036638_",
    "Y": "eco_net_22"
   },
   "near": [
    "_073735_",
    "gen_bank\\[7\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  },
  {
   "name": "eco_23",
   "type": "nand2",
   "pins": {
    "A": "_033348_",
    "B": "_003148_",
    "Y": "eco_net_23"
   },
   "near": [
    "_073735_",
    "gen_bank\\[7\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  },
  {
   "name": "eco_24",
   "type": "and2",
   "pins": {
    "A": "_038568_",
    "B": "eco_net_23",
    "Y": "eco_net_24"
   },
   "near": [
    "_073735_",
    "gen_bank\\[7\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_"
   ]
  }
 ],
 "connect": [
  {
   "inst": "_077427_",
   "pin": "A",
   "net": "eco_net_1"
  },
  {
   "inst": "_077428_",
   "pin": "B",
   "net": "eco_net_1"
  },
  {
   "inst": "gen_bank\\[0\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_",
   "pin": "D",
   "net": "eco_net_3"
  },
  {
   "inst": "_077374_",
   "pin": "B",
   "net": "eco_net_4"
  },
  {
   "inst": "_077375_",
   "pin": "B",
   "net": "eco_net_4"
  },
  {
   "inst": "gen_bank\\[1\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_",
   "pin": "D",
   "net": "eco_net_6"
  },
  {
   "inst": "_077431_",
   "pin": "B",
   "net": "eco_net_7"
  },
  {
   "inst": "_077432_",
   "pin": "B",
   "net": "eco_net_7"
  },
  {
   "inst": "gen_bank\\[2\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_",
   "pin": "D",
   "net": "eco_net_9"
  },
  {
   "inst": "_078994_",
   "pin": "A2",
   "net": "_015442_"
  },
  {
   "inst": "_078994_",
   "pin": "A3",
   "net": "_015442_"
  },
  {
   "inst": "_077433_",
   "pin": "B",
   "net": "eco_net_10"
  },
  {
   "inst": "_077434_",
   "pin": "B",
   "net": "eco_net_10"
  },
  {
   "inst": "gen_bank\\[3\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_",
   "pin": "D",
   "net": "eco_net_12"
  },
  {
   "inst": "_077429_",
   "pin": "B",
   "net": "eco_net_13"
  },
  {
   "inst": "_077430_",
   "pin": "B",
   "net": "eco_net_13"
  },
  {
   "inst": "gen_bank\\[4\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_",
   "pin": "D",
   "net": "eco_net_15"
  },
  {
   "inst": "_074211_",
   "pin": "B",
   "net": "eco_net_16"
  },
  {
   "inst": "_074212_",
   "pin": "B",
   "net": "eco_net_16"
  },
  {
   "inst": "gen_bank\\[5\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_",
   "pin": "D",
   "net": "eco_net_18"
  },
  {
   "inst": "_074209_",
   "pin": "B",
   "net": "eco_net_19"
  },
  {
   "inst": "_074210_",
   "pin": "B",
   "net": "eco_net_19"
  },
  {
   "inst": "gen_bank\\[6\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_",
   "pin": "D",
   "net": "eco_net_21"
  },
  {
   "inst": "_073735_",
   "pin": "B",
   "net": "eco_net_22"
  },
  {
   "inst": "_073736_",
   "pin": "B",
   "net": "eco_net_22"
  },
  {
   "inst": "gen_bank\\[7\\].u_bank.u_arbiter.last_winner\\[4\\]$_SDFFE_PP1P_",
   "pin": "D",
   "net": "eco_net_24"
  }
 ]
}