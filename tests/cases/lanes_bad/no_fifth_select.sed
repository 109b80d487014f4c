# the controller without a select for the fifth codebook bank: its enable answers no select
s/return 4'd9;/return 4'd15;/
