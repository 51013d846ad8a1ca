cell	setup_ps
_23167_	415.41
