# Top settings of the two-lane derivative, over the release's
