# modes of the 1.125 GHz grade, whose SDC takes the core period of 889 ps by default

[[mode]]
name = "func"
sdc = ["flow/sdc/csid_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/csid_shift.sdc"]
