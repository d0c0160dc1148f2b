9077a203b24dffcfbc81341413c77656784b49a19ef371a47381afa44745e568  iqse_partition_1.3.def
