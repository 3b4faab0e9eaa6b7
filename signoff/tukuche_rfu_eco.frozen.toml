# ==============================================================================
# tukuche_rfu_eco.frozen.toml : frozen exceptions of the ECO
# ==============================================================================
# written by flow/eco_changes.py (make eco-frozen-update) from the ECO's layout
[frozen]
reason = "the patch removes the gates of the changed cones that drive nothing any more, with their buffers and hold cells; the ECO's repair resizes some cells, which legalization may shift; the new flops of the patch join the clock tree as sinks"
except = [
    "_073986_",
    "_074827_",
    "_074829_",
    "_074830_",
    "_075039_",
    "_085515_",
    "_086064_",
    "_086067_",
    "_086398_",
    "_086608_",
    "_086822_",
    "_088776_",
    "_088804_",
    "_088805_",
    "_095038_",
    "_095385_",
    "_095516_",
    "_095517_",
    "_095518_",
    "_095523_",
    "_095575_",
    "_095576_",
    "_095581_",
    "_095582_",
    "_095927_",
    "_095929_",
    "_096138_",
    "_096139_",
    "_096140_",
    "_096144_",
    "_096145_",
    "_096146_",
    "_096201_",
    "_096206_",
    "_096207_",
    "_096208_",
    "_097320_",
    "_097321_",
    "_097322_",
    "_097323_",
    "_097845_",
    "_097846_",
    "_100582_",
    "_100624_",
    "_100738_",
    "_100787_",
    "_100854_",
    "_100860_",
    "_100861_",
    "_100862_",
    "_100887_",
    "_100890_",
    "_100891_",
    "_100968_",
    "_101172_",
    "_101176_",
    "_101411_",
    "_101413_",
    "_101605_",
    "_101606_",
    "_104210_",
    "_104212_",
    "_104215_",
    "_104217_",
    "_104274_",
    "_104330_",
    "_104334_",
    "_104336_",
    "_104337_",
    "_104339_",
    "_104340_",
    "_104356_",
    "_104724_",
    "rebuffer1665",
    "rebuffer1689",
    "rebuffer230",
    "rebuffer3419",
    "rebuffer3973",
    "rebuffer5632",
    "rebuffer5655",
    "rebuffer5668",
    "rebuffer5678",
    "rebuffer5679",
    "remap6078",
    "remap6079",
    "remap6080",
    "remap6081",
    "remap6144",
    "remap6145",
    "remap6167",
    "remap6168",
    "remap6169",
    "remap6170",
    "remap6176",
    "remap6193",
    "remap6194",
    "remap6195",
    "remap6196",
    "remap6209",
    "remap6217",
    "remap6218",
    "remap6219",
    "remap6220",
    "remap6221",
    "remap6222",
    "remap6242",
    "remap6243",
    "remap6246",
    "remap6247",
    "remap6248",
    "remap6249",
    "remap6259",
    "remap6262",
    "remap6280",
    "remap6281",
    "remap6282",
    "remap6283",
    "remap6284",
    "remap6285",
    "remap6286",
    "remap6299",
    "remap6300",
    "remap6309",
    "remap6310",
    "remap6313",
    "remap6314",
    "remap6315",
    "remap6316",
    "remap6317",
    "remap6318",
    "remap6319",
    "remap6355",
    "remap6356",
    "remap6357",
    "remap6358",
    "remap6404",
    "remap6413",
    "remap6414",
    "remap6415",
    "remap7863",
    "remap7864",
    "remap7868",
    "remap7869",
    "u_addr_gen.evt_hdr_empty$_SDFF_PP0_",
    "u_addr_gen.hw_ptr[0]$_SDFFE_PP0P_",
    "u_addr_gen.hw_ptr[1]$_SDFFE_PP0P_",
    "u_addr_gen.item_empty$_DFFE_PP_",
    "u_cfg_regs.event_delayed[4]$_SDFF_PP0_",
    "u_cfg_regs.event_held[4]$_SDFF_PP0_",
    "u_cfg_regs.status[6]$_SDFF_PP0_",
]
