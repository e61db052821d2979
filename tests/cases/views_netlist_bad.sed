0,/^ SDFHx1_ASAP7_75t_\(R\|L\|SL\) \([^s]\)/s// SDFHx2_ASAP7_75t_\1 \2/
