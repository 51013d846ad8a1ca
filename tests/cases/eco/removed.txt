_00001_	u_decoder.record_reason\[1\]$_DFF_P_
_00002_	u_egress.m_axis_cmp_tdata\[3\]$_SDFF_PP0_
_00003_	u_egress.m_axis_cmp_tdata\[4\]$_SDFF_PP0_
