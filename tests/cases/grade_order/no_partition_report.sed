# grade order case: the top's configuration no longer names its partition's report
/^report *=/d
