// Classifier size, set here and nowhere else
`ifndef PCL_CONFIG_VH
`define PCL_CONFIG_VH

`define PCL_RULES 768

`endif
