# Frozen table of the top ECO, written by flow/eco/frozen_table.py from
# build/eco/oct_top/reports/eco_changes.rpt; make eco-frozen-tables writes it again and says when it changed.
[frozen]
start = "build/oct_top/layout/eco.def"
keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
except = [
  # the 258 new pin buffers and their output nets
  "eco_desc_in_*",
  # the descriptor input nets, now from each pin to its buffer
  "desc*",
  # the first gates of the descriptor inputs, which now take the buffers' outputs
  "_32838_",
  "_32850_",
  "_32853_",
  "_32856_",
  "_32859_",
  "_32862_",
  "_32874_",
  "_32877_",
  "_32883_",
  "_32886_",
  "_32889_",
  "_32892_",
  "_32898_",
  "_32901_",
  "_32904_",
  "_32910_",
  "_32913_",
  "_32925_",
  "_32928_",
  "_32931_",
  "_32934_",
  "_32937_",
  "_32940_",
  "_32943_",
  "_32946_",
  "_32949_",
  "_32952_",
  "_32955_",
  "_32958_",
  "_32961_",
  "_32964_",
  "_32967_",
  "_32970_",
  "_32973_",
  "_32976_",
  "_32979_",
  "_32985_",
  "_32988_",
  "_32991_",
  "_32994_",
  "_32997_",
  "_33000_",
  "_33003_",
  "_33006_",
  "_33009_",
  "_33012_",
  "_33015_",
  "_33018_",
  "_33021_",
  "_33024_",
  "_33027_",
  "_33030_",
  "_33033_",
  "_33036_",
  "_33039_",
  "_33042_",
  "_33045_",
  "_33048_",
  "_33051_",
  "_33054_",
  "_33057_",
  "_33060_",
  "_33063_",
  "_33066_",
  "_33069_",
  "_33072_",
  "_33075_",
  "_33078_",
  "_33081_",
  "_33084_",
  "_33087_",
  "_33090_",
  "_33093_",
  "_33096_",
  "_33099_",
  "_33102_",
  "_33105_",
  "_33108_",
  "_33111_",
  "_33114_",
  "_33117_",
  "_33120_",
  "_33129_",
  "_33132_",
  "_33135_",
  "_33147_",
  "_33238_",
  "_33241_",
  "_33244_",
  "_33262_",
  "_33265_",
  "_33268_",
  "_33310_",
  "_33322_",
  "_33334_",
  "_33346_",
  "_33352_",
  "_33355_",
  "_33358_",
  "_33364_",
  "_33367_",
  "_33370_",
  "_33376_",
  "_33379_",
  "_33382_",
  "_33385_",
  "_33388_",
  "_33397_",
  "_33403_",
  "_33406_",
  "_33418_",
  "_33430_",
  "_33439_",
  "_33442_",
  "_33451_",
  "_33457_",
  "_33460_",
  "_33463_",
  "_33466_",
  "_33469_",
  "_33472_",
  "_33475_",
  "_33481_",
  "_33484_",
  "_33487_",
  "_33490_",
  "_33493_",
  "_33496_",
  "_33499_",
  "_33502_",
  "_33508_",
  "_33514_",
  "_33517_",
  "_33520_",
  "_33538_",
  "_33544_",
  "_33547_",
  "_33562_",
  "_33565_",
  "_33574_",
  "_33580_",
  "_33586_",
  "_33592_",
  "_33598_",
  "hold28990",
  "hold28991",
  "hold28998",
  "hold28999",
  "hold29002",
  "hold29044",
  "hold29045",
  "hold9151",
  "hold9152",
  "hold9154",
  "hold9180",
  "hold9210",
  "hold9214",
  "hold9247",
  "hold9391",
  "hold9407",
  "hold9411",
  "hold9413",
  "hold9415",
  "hold9417",
  "hold9419",
  "hold9473",
  "hold9484",
  "hold9490",
  "hold9555",
  "hold9583",
  "input_buffer_desc0_valid",
  "input_buffer_desc1_valid",
  "load_slew23943",
  "load_slew27294",
  "load_slew27295",
  "load_slew27296",
  "load_slew27297",
  "load_slew28430",
  "load_slew9642",
  "load_slew9643",
  "load_slew9644",
  "load_slew9645",
  "load_slew9646",
  "load_slew9647",
  "load_slew9648",
  "load_slew9649",
  "load_slew9650",
  "load_slew9651",
  "load_slew9652",
  "load_slew9653",
  "load_slew9654",
  "load_slew9655",
  "load_slew9656",
  "load_slew9657",
  "load_slew9659",
  "load_slew9660",
  "load_slew9661",
  "load_slew9662",
  "load_slew9663",
  "load_slew9664",
  "load_slew9665",
  "load_slew9666",
  "load_slew9667",
  "load_slew9668",
  "load_slew9669",
  "load_slew9670",
  "load_slew9671",
  "load_slew9672",
  "load_slew9673",
  "load_slew9674",
  "load_slew9675",
  "load_slew9676",
  "load_slew9677",
  "load_slew9678",
  "load_slew9679",
  "load_slew9680",
  "load_slew9681",
  "load_slew9682",
  "load_slew9683",
  "load_slew9684",
  "load_slew9685",
  "load_slew9686",
  "load_slew9687",
  "load_slew9688",
  "load_slew9689",
  "load_slew9690",
  "load_slew9691",
  "load_slew9692",
  "load_slew9693",
  "load_slew9694",
  "load_slew9695",
  "load_slew9697",
  "load_slew9698",
  "load_slew9699",
  "load_slew9700",
  "load_slew9701",
  "load_slew9702",
  "load_slew9703",
  "load_slew9704",
  "load_slew9705",
  "load_slew9706",
  "load_slew9707",
  "load_slew9708",
  "rebuffer282",
  "rebuffer286",
  "rebuffer288",
  "rebuffer289",
  "rebuffer291",
  "rebuffer293",
  "rebuffer294",
  "rebuffer295",
  "rebuffer296",
  "rebuffer297",
  "rebuffer298",
  "rebuffer299",
  "rebuffer300",
  "rebuffer302",
  "rebuffer6877",
  # nets beside the new wires whose own wires the router moved to make room
  "_00758_",
  "_03990_",
  "clknet_leaf_185__10517_",
  "htree_tap3_in8588",
  "net10943",
  "net11525",
  "net13041",
  "net13168",
  "net13428",
  "net15692",
  "net18708",
  "net22867",
  "net24551",
  "net4346",
]
reason = "The top ECO adds a buffer at each of the 258 descriptor input pins, so that the top's timing model no longer gives the wire to the first gate as a lumped pin capacitance. Each first gate takes the buffer's output, each input net is routed again from its pin to its buffer, and the router moved wires of the listed neighbouring nets. Every other cell, net and wire is as in 1.0."
