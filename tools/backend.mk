# clock tree options of the layout tool beyond OpenROAD's; its tree builder spends skew on timing unless
# a limit bounds it, and the sink slew keeps the clock pins under sign-off's 60 ps at the typical corner
CTS_ARGS ?= -max_skew 40 -max_sink_slew 60
export CTS_ARGS
