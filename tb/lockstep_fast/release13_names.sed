s/\<acx[a-z0-9_]*\>/release13_&/g
