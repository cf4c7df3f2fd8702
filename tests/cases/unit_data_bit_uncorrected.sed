# Data decoder: correction of data bit 20 stuck off
/module pasid_secded_data_decode/,/endmodule/ s/syndrome == POSITION)/syndrome == POSITION \&\& i != 20)/
