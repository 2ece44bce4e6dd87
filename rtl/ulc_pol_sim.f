-f rtl/ulc_pol.f
rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/models/fakeram7_64x256.sv
