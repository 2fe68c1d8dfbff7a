# drops the read pointer of ch5's pc1 dword 0 from a Gray table
/^ch5_rck_pc1_dw0 \+read /d
