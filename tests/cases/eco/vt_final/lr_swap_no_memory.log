# Bad input for lr-vt-memories: the margin line of dxb_lr's swap stage as
# the memory name pattern before release 3.0 gave it, which matched no
# fakeram7_2048x39, so that no memory pin took the memory margin. Written
# by hand from run r39's line, with the memory count and its cells at 0.
vt margins: 0 cells on paths from or to 0 memories, 3766 cells with a wider margin in all
