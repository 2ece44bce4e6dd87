-f rtl/ulc_top.f
rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/models/fakeram7_64x256.sv
rtl/models/fakeram7_128x64.sv
