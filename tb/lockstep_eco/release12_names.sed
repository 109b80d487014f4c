s/\<acx[a-z0-9_]*\>/release12_&/g
