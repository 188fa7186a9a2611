s/^cfg_rsp_\*\toutput\t6.2\t10.0\t5.2$/cfg_rsp_*\toutput\t6.2\t10.0\t4.2/
