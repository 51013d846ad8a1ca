source constraints/dxb_c/flow.sdc
