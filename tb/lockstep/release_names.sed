s/\<acx[a-z0-9_]*\>/release_&/g
