# host result data bit 0 inverted on every load of the result register
s/^\( *{host_rsp_data, host_rsp_tag} <= \)\(.*\);$/\1(\2) ^ 37'h20;/
