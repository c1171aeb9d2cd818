# a paced request updates its destination's count as a grant does
221s/s3_valid & ~s3_pace/s3_valid/
