instance	master	internal_w	switching_w	leakage_w	total_w
_23167_	INVx1_ASAP7_75t_SL	0.0	0.0	5.0640900361997865e-9	5.0640900361997865e-9
_23168_	INVx1_ASAP7_75t_SL	2.5132109448546547e-8	1.709146570667314e-7	2.5531698297752844e-9	1.9859993634505322e-7
_23169_	INVx1_ASAP7_75t_SL	2.2659252325539827e-8	2.124389858356846e-7	2.5603276337588398e-9	2.3765856579498328e-7
_23170_	INVx1_ASAP7_75t_SL	2.1402764058913574e-8	2.3451024191745188e-7	2.5518225310605658e-9	2.5846482850742604e-7
_23171_	INVx1_ASAP7_75t_SL	2.4138760200701656e-8	2.2342941763959668e-7	2.55175362905453e-9	2.5011993146935285e-7
clkbuf_0_clk	BUFx12_ASAP7_75t_R	6.2483958201253675e-6	1.3000881729294327e-5	3.581135110675149e-10	1.924963566293076e-5
clkbuf_leaf_1_clk	BUFx8_ASAP7_75t_R	3.988462528617066e-6	1.4545762928171231e-6	2.38743996794355e-10	5.443277565430983e-6
