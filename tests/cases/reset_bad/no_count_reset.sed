# The output count of the halo data stream keeps its power-up value, so hd_valid stays unknown.
s/count <= 2'd0;/count <= count;/
