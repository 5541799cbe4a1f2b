# modes of the 1.25 GHz grade: the same SDC at a core period of 800 ps, which also bounds the crossings

[[mode]]
name = "func"
sdc = ["flow/sdc/csid_func.sdc"]
vars = { CORE_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/csid_shift.sdc"]
vars = { CORE_PERIOD = "800" }
