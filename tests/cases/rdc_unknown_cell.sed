# Reset crossing case: a cell that no Liberty file holds
s/XOR2x2_ASAP7_75t_R/XOR2x9_ASAP7_75t_R/
