# bad bfn_link_holdoff.sv: the online level loses its reset, so the link outputs stay unknown
/online <= 1'b0;/d
