914df9d0f145fb1123af7cf535e8cc24adecc925a7329d8728481fd20f6e49b0  build/dxb/final/dxb.def
f3190f6f8c768c3f6584f05269729f9829021cd344744ac98278f89bddfaf48d  build/dxb/final/dxb.v
b88b18c7ddbd74af7f87ce18c9b9fcd995f8e426ac77034fac45d5e488853fbe  build/dxb_slice/released/dxb_slice.gds
da74053418007b0aa607d28b68c9eccaea70b30cdcb4bbdf32287fb2844e6e08  build/dxb_slice/released/dxb_slice.lef
2a29740a58181766140074400ca9011df15b48478a156c4d561d4d4b7e1dde9e  build/dxb_slice/released/dxb_slice.v
c5491ab0916cdfa576340faff3e375c3504e4427a6f8388bb956e9e9046bef94  build/dxb_slice/released/dxb_slice_SS.lib
3046b6491338adb76a95a04c3bd3a18fda4629360e9a1f03af7c48a3b214a30d  build/dxb_slice/released/dxb_slice_SS.spef
54f9f8a3f1986d1b44c681753327222a0337f971f585b750a993133b935fedd3  build/dxb_slice/released/dxb_slice_TT.lib
3046b6491338adb76a95a04c3bd3a18fda4629360e9a1f03af7c48a3b214a30d  build/dxb_slice/released/dxb_slice_TT.spef
f2621f3032038aa658a43a95e254c23a7b5faf3f731e5281b3655b06645c77b3  build/dxb_slice/released/dxb_slice_FF.lib
3046b6491338adb76a95a04c3bd3a18fda4629360e9a1f03af7c48a3b214a30d  build/dxb_slice/released/dxb_slice_FF.spef
2a88bc7f21091f7d20d2915d003daceba98d14ad40880405adb970231999bf28  build/dxb_slice/released/dxb_slice_func.sdc
a7c32e51faf4bd6854ae29b89854daf4f6d0f35c7554362d6ffb29c7c571885d  build/dxb_slice/released/dxb_slice_shift.sdc
1fd6222867d2c89e2bb6ca430cd52e1039f106f723b4241befdb97d093aadcf1  build/dxb_slice/released/dxb_slice_bist.sdc
